# Haridwar-D2D functional mode of the 1.6 GHz grade for the hand-off views (times in ps, loads in fF)

set ::clock_grade 1600
source [file dirname [info script]]/d2d_bridge.handoff.sdc

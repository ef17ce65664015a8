Functional ECO: the flush request waits for the fabric side's view
=================================================================

The released block is already placed in the chip, so the flush-wait fix of ``link_ctrl`` goes in
as an ECO on the release's last routed database (``build/d2d_bridge/eco_shift``). The RTL change is
the patch ``eco/flush_wait.patch``. It adds the wire ``fab_req_seen`` from ``in_crossing`` (the last
stage of ``u_link_status_sync``, bit 1) to ``link_ctrl``, widens ``u_fab_sync`` from 2 to 3 bits, adds
the flop ``fab_idle_q`` and changes the FLUSH_IDLE to FLUSH_REQUEST condition. ``make feco``
applies every patch in ``eco/`` to a copy of the released sources in ``build/feco/src``,
synthesizes the copy as the release is synthesized, and runs ``flow/functional_eco.tcl``, then the
release's shift repair, final views, GDS merge and picture into ``build/feco``. The sign-off
configuration of the ECO'd block is ``signoff/d2d_bridge_feco.toml``.

The patch is written again, once the bench change is on its branch, with
``git diff main BRANCH -- rtl tb tests/cases > eco/flush_wait.patch``.

Ceilings
--------

These goals were written into the configuration before its first sign-off run. They count
against the release's final DEF, so they cover the ECO stage and the shift repair after it.

.. list-table::
   :header-rows: 1

   * - figure
     - ceiling
     - reasoning
   * - cells_added
     - 60
     - 3 flops, the 23 gates of the five changed cones that the database has no equal net for, up
       to 8 setup buffers on those cones, and up to 5 hold cells on each of the four scan hops that
       the new flops change in shift
   * - cells_removed
     - 10
     - the old next-state gates of ``state_q[0]`` and ``link_req`` (2 in the ECO stage), and hold
       cells left dead behind them
   * - cells_resized
     - 10
     - the ECO stage sizes new cells only, and the shift and limit repairs may size a few old
       cells on the changed nets
   * - cells_moved
     - 20
     - none in the ECO stage, where every old cell is locked, and a few neighbours of cells that
       the shift repair adds, since its placement is not locked
   * - nets_rerouted
     - 200
     - 58 touched nets in the ECO stage's first routing, the nets of its repair round and of the
       shift repair, with about three times that as margin

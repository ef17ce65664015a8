`timescale 1ns/1ps
// PHY lane model: fixed latency with flit corruption and loss on request
module tb_link_channel
  import d2d_pkg::*;
  import d2d_bench_pkg::*;
#(
  parameter int LATENCY = 8,
  parameter string NAME = "channel"
) (
  input  logic clk,
  input  logic in_valid,
  input  logic in_sof,
  input  logic [511:0] in_data,
  output logic out_valid,
  output logic out_sof,
  output logic [511:0] out_data
);

  localparam int ACT_CORRUPT = 1;
  localparam int ACT_DROP = 2;

  // Armed faults, applied in order to the flits of the chosen type
  typedef struct {
    logic [1:0] flit_kind;
    bit any_kind;
    int skip;
    int action;
  } fault_t;

  fault_t faults[$];
  // Settings from the test sequence, changed by member writes only
  typedef struct packed {
    int random_corrupt_percent;
    int random_drop_percent;
    bit [3:0] random_kinds;
  } settings_t;

  settings_t set = '{random_corrupt_percent: 0, random_drop_percent: 0, random_kinds: 4'b1100};


  int corrupted_count[4] = '{0, 0, 0, 0};
  int dropped_count[4] = '{0, 0, 0, 0};
  longint last_fault_cycle = -100000;
  longint cycle = 0;

  // The output register is the last stage, so the pipe holds one stage fewer than the latency
  localparam int DEPTH = LATENCY - 1;

  logic pipe_valid [DEPTH];
  logic pipe_sof [DEPTH];
  logic [511:0] pipe_data [DEPTH];

  int beat_index = 0;
  int action_now = 0;
  int corrupt_beat = 0;
  int corrupt_bit = 0;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      pipe_valid[i] = 0;
      pipe_sof[i] = 0;
      pipe_data[i] = '0;
    end
    out_valid = 0;
    out_sof = 0;
    out_data = '0;
  end

  function automatic void arm(logic [1:0] flit_kind, int skip, int action);
    fault_t f;
    f.flit_kind = flit_kind;
    f.any_kind = 0;
    f.skip = skip;
    f.action = action;
    faults.push_back(f);
  endfunction

  function automatic void disarm();
    faults.delete();
    set.random_corrupt_percent = 0;
    set.random_drop_percent = 0;
  endfunction

  function automatic int corrupted_total();
    return corrupted_count[1] + corrupted_count[2] + corrupted_count[3];
  endfunction

  // Pick the fate of a flit from its beat 0
  function automatic int choose_action(logic [511:0] beat0);
    logic [1:0] flit_kind;
    flit_kind = beat0[1:0];
    if (faults.size() > 0 && faults[0].flit_kind == flit_kind) begin
      if (faults[0].skip > 0) begin
        faults[0].skip--;
      end else begin
        int action;
        action = faults[0].action;
        void'(faults.pop_front());
        return action;
      end
    end
    if (set.random_kinds[flit_kind] && chance(set.random_corrupt_percent))
      return ACT_CORRUPT;
    if (set.random_kinds[flit_kind] && chance(set.random_drop_percent))
      return ACT_DROP;
    return 0;
  endfunction

  always @(posedge clk) begin
    logic valid;
    logic sof;
    logic [511:0] data;
    cycle++;
    valid = in_valid;
    sof = in_sof;
    data = in_data;

    if (valid && sof) begin
      beat_index = 0;
      action_now = choose_action(data);
      if (action_now != 0) begin
        last_fault_cycle = cycle;
        if (action_now == ACT_CORRUPT)
          corrupted_count[data[1:0]]++;
        else
          dropped_count[data[1:0]]++;
      end
      corrupt_beat = rnd_range(0, 3);
      corrupt_bit = rnd_range(0, 511);
    end

    if (valid) begin
      if (action_now == ACT_CORRUPT && beat_index == corrupt_beat)
        data[corrupt_bit] = ~data[corrupt_bit];
      if (action_now == ACT_DROP) begin
        valid = 0;
        sof = 0;
        data = '0;
      end
      beat_index++;
      if (beat_index >= 4)
        action_now = 0;
    end

    out_valid <= pipe_valid[DEPTH-1];
    out_sof <= pipe_sof[DEPTH-1];
    out_data <= pipe_data[DEPTH-1];
    for (int i = DEPTH - 1; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i-1];
      pipe_sof[i] = pipe_sof[i-1];
      pipe_data[i] = pipe_data[i-1];
    end
    pipe_valid[0] = valid;
    pipe_sof[0] = sof;
    pipe_data[0] = data;
  end

endmodule

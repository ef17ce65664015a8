// Far-die ID to local ID table of the master port
//
// A request passes an input skid register, then compares its far ID against
// every valid entry (stage 1) and either reuses the matching entry or takes
// the lowest free one (stage 2). The local ID is the entry index, so requests
// with one far ID share one local ID and the fabric keeps them in order. An
// exclusive request maps to {1, far ID} and is held in a small tracker
// instead of the table.
module id_remap #(
  parameter int DEPTH = 128,
  parameter int PAYLOAD_BITS = 89,
  parameter int EXCLUSIVE_DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [11:0]             in_far_id,
  input  logic                    in_exclusive,
  input  logic [PAYLOAD_BITS-1:0] in_payload,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [12:0]             out_local_id,
  output logic [PAYLOAD_BITS-1:0] out_payload,

  input  logic                    release_valid,
  input  logic [12:0]             release_local_id,
  output logic [11:0]             release_far_id,

  output logic                    idle
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Lowest set bit by a prefix OR tree
  function automatic logic [DEPTH-1:0] lowest_entry(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] below;
    below = bits << 1;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [EXCLUSIVE_DEPTH-1:0] lowest_tracker(input logic [EXCLUSIVE_DEPTH-1:0] bits);
    logic [EXCLUSIVE_DEPTH-1:0] below;
    below = bits << 1;
    for (int step = 1; step < EXCLUSIVE_DEPTH; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [INDEX_BITS-1:0] entry_index(input logic [DEPTH-1:0] onehot);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_BITS'(i);
      end
    end
    return index;
  endfunction

  // Table
  logic [DEPTH-1:0]      entry_valid;
  logic [11:0]           entry_far [DEPTH];

  // Exclusive tracker
  logic [EXCLUSIVE_DEPTH-1:0] tracker_valid;
  logic [11:0]                tracker_far [EXCLUSIVE_DEPTH];

  // Stage registers
  logic                    skid_valid;
  logic [11:0]             skid_far;
  logic                    skid_exclusive;
  logic [PAYLOAD_BITS-1:0] skid_payload;

  logic                    s1_valid;
  logic [11:0]             s1_far;
  logic                    s1_exclusive;
  logic [PAYLOAD_BITS-1:0] s1_payload;

  logic                    s2_valid;
  logic                    s2_fresh;
  logic [11:0]             s2_far;
  logic                    s2_exclusive;
  logic [DEPTH-1:0]        s2_entry;
  logic [PAYLOAD_BITS-1:0] s2_payload;

  logic [COUNT_BITS-1:0]   held;

  // Input skid
  logic in_fire;
  logic s1_advance;
  logic s1_load;
  logic s1_take;
  logic skid_take;

  assign in_ready = !skid_valid;
  assign in_fire = in_valid && in_ready;
  assign s1_load = !s1_valid || s1_advance;
  assign s1_take = s1_load && (skid_valid || in_fire);
  assign skid_take = in_fire && !s1_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      if (skid_take) begin
        skid_valid <= 1'b1;
      end else if (s1_load) begin
        skid_valid <= 1'b0;
      end
      if (s1_load) begin
        s1_valid <= skid_valid || in_fire;
      end
    end
  end

  logic skid_clk;
  logic s1_clk;

  d2d_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_take || rst),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  d2d_clock_gate u_s1_gate (
    .clk      (clk),
    .enable   (s1_take || rst),
    .scan_en  (scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_far <= in_far_id;
    skid_exclusive <= in_exclusive;
    skid_payload <= in_payload;
  end

  always_ff @(posedge s1_clk) begin
    s1_far <= skid_valid ? skid_far : in_far_id;
    s1_exclusive <= skid_valid ? skid_exclusive : in_exclusive;
    s1_payload <= skid_valid ? skid_payload : in_payload;
  end

  // Stage 1 compare
  logic [DEPTH-1:0]           match;
  logic [EXCLUSIVE_DEPTH-1:0] tracker_match;
  logic                       s2_update;
  logic                       forward_same;
  logic                       forward_hit;
  logic                       forward_exclusive;
  logic [DEPTH-1:0]           hit_entry;
  logic                       any_hit;
  logic                       exclusive_busy;
  logic                       at_limit;
  logic                       tracker_full;
  logic                       s1_wait;
  logic [DEPTH-1:0]           free_entry;
  logic [DEPTH-1:0]           alloc_entry;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = entry_valid[i] && (entry_far[i] == s1_far);
    end
    for (int j = 0; j < EXCLUSIVE_DEPTH; j++) begin
      tracker_match[j] = tracker_valid[j] && (tracker_far[j] == s1_far);
    end
  end

  // The stage 2 update of this cycle is not in the table yet, so a request
  // with the same far ID takes it from stage 2.
  assign s2_update = s2_valid && s2_fresh;
  assign forward_same = s2_update && (s2_far == s1_far);
  assign forward_hit = forward_same && !s2_exclusive;
  assign forward_exclusive = forward_same && s2_exclusive;

  assign hit_entry = match | (forward_hit ? s2_entry : '0);
  assign any_hit = |hit_entry;
  assign exclusive_busy = |tracker_match || forward_exclusive;
  assign at_limit = held >= COUNT_BITS'(DEPTH);
  assign tracker_full = &tracker_valid;

  // An exclusive also waits one cycle behind any stage 2 update, which
  // stands in for forwarding into its own checks and the tracker.
  always_comb begin
    if (s1_exclusive) begin
      s1_wait = exclusive_busy || any_hit || s2_update || at_limit || tracker_full;
    end else begin
      s1_wait = exclusive_busy || at_limit;
    end
  end

  // The entry that stage 2 allocates this cycle is still free in the table.
  assign free_entry = ~entry_valid & ~(s2_update ? s2_entry : '0);
  assign alloc_entry = lowest_entry(free_entry);

  assign s1_advance = s1_valid && !s1_wait && (!s2_valid || out_ready);

  // Stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
    end else begin
      s2_fresh <= s1_advance;
      if (s1_advance) begin
        s2_valid <= 1'b1;
      end else if (out_ready) begin
        s2_valid <= 1'b0;
      end
    end
  end

  logic s2_clk;

  d2d_clock_gate u_s2_gate (
    .clk      (clk),
    .enable   (s1_advance || rst),
    .scan_en  (scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_far <= s1_far;
    s2_exclusive <= s1_exclusive;
    s2_payload <= s1_payload;
    if (s1_exclusive) begin
      s2_entry <= '0;
    end else if (any_hit) begin
      s2_entry <= hit_entry;
    end else begin
      s2_entry <= alloc_entry;
    end
  end

  assign out_valid = s2_valid;
  assign out_payload = s2_payload;
  assign out_local_id = s2_exclusive ? {1'b1, s2_far} : {1'b0, 12'(entry_index(s2_entry))};

  // Outstanding total, exclusives included
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else if (s1_advance && !release_valid) begin
      held <= held + 1'b1;
    end else if (!s1_advance && release_valid) begin
      held <= held - 1'b1;
    end
  end

  assign idle = (held == '0) && !s1_valid && !skid_valid;

  // Entry update
  //
  // A release and a stage 2 update can meet on one entry in one cycle only
  // as a release and a hit, because allocation takes an entry whose count is
  // zero. Both take effect: the count stays as it was and the entry stays
  // valid, even where the release alone would have taken the count to zero.
  logic release_entry;

  assign release_entry = release_valid && !release_local_id[12];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  increment;
    logic                  decrement;
    logic                  entry_clk;
    logic                  valid_q;
    logic [11:0]           far_q;
    logic [COUNT_BITS-1:0] count_q;

    assign increment = s2_update && s2_entry[i];
    assign decrement = release_entry && (release_local_id[INDEX_BITS-1:0] == INDEX_BITS'(i));

    d2d_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (increment || decrement || rst),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        count_q <= '0;
      end else if (increment || decrement) begin
        if (increment && !decrement) begin
          count_q <= count_q + 1'b1;
        end else if (decrement && !increment) begin
          count_q <= count_q - 1'b1;
        end
        valid_q <= increment || (count_q != COUNT_BITS'(1));
      end
      if (increment) begin
        far_q <= s2_far;
      end
    end

    assign entry_valid[i] = valid_q;
    assign entry_far[i] = far_q;
  end

  // Exclusive tracker update
  logic [EXCLUSIVE_DEPTH-1:0] tracker_alloc;
  logic                       release_exclusive;

  assign tracker_alloc = (s2_update && s2_exclusive) ? lowest_tracker(~tracker_valid) : '0;
  assign release_exclusive = release_valid && release_local_id[12];

  for (genvar j = 0; j < EXCLUSIVE_DEPTH; j++) begin : g_tracker
    logic        clear;
    logic        tracker_clk;
    logic        valid_q;
    logic [11:0] far_q;

    assign clear = release_exclusive && valid_q && (far_q == release_local_id[11:0]);

    d2d_clock_gate u_tracker_gate (
      .clk      (clk),
      .enable   (tracker_alloc[j] || clear || rst),
      .scan_en  (scan_en),
      .gated_clk(tracker_clk)
    );

    always_ff @(posedge tracker_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else if (tracker_alloc[j] || clear) begin
        valid_q <= tracker_alloc[j];
      end
      if (tracker_alloc[j]) begin
        far_q <= s2_far;
      end
    end

    assign tracker_valid[j] = valid_q;
    assign tracker_far[j] = far_q;
  end

  // Far ID restore
  assign release_far_id = release_local_id[12] ? release_local_id[11:0] : entry_far[release_local_id[INDEX_BITS-1:0]];

  // Checks
  assert property (@(posedge clk) disable iff (rst)
    release_entry |-> entry_valid[release_local_id[INDEX_BITS-1:0]]);
  assert property (@(posedge clk) disable iff (rst)
    release_valid |-> held != '0);
  assert property (@(posedge clk) disable iff (rst)
    s1_advance && !s1_exclusive && !any_hit |-> |free_entry);

endmodule

// ============================================================================
// bin_compact.sv
// Lane compaction into one table's append FIFO
// ============================================================================

module bin_compact
  import bin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES*REF_W-1:0] lane_ref,
  input  logic [LANES-1:0]       lane_hit,
  input  logic                   lane_flush,
  input  logic                   pop,
  output logic                   head_valid,
  output logic                   head_flush,
  output logic [REF_W-1:0]       head_ref
);

  localparam int DEPTH  = 16;
  localparam int SLOT_W = 4;

  // Slot k is fed from group k mod 8, so the writes of one cycle (at most
  // LANES, never more than 8) always fall into distinct groups.
  localparam int GROUPS  = 8;
  localparam int GROUP_W = 3;

  logic [SLOT_W-1:0]  write_slot_q;
  logic [SLOT_W-1:0]  read_slot_q;
  logic [SLOT_W:0]    count_q;

  logic [SLOT_W-1:0]  prefix [LANES];
  logic [SLOT_W:0]    write_count;
  logic [GROUP_W-1:0] target [LANES];
  logic [REF_W-1:0]   group_ref [GROUPS];
  logic [SLOT_W-1:0]  offset [DEPTH];
  logic [DEPTH-1:0]   slot_write;
  logic [DEPTH-1:0]   slot_clock;

  logic [DEPTH-1:0]   slot_flush;
  logic [REF_W-1:0]   slot_ref [DEPTH];

  // Prefix sum of hits in lane order
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      prefix[l] = '0;
      for (int m = 0; m < l; m++)
        prefix[l] = prefix[l] + SLOT_W'(lane_hit[m]);
    end
  end

  always_comb begin
    if (lane_flush)
      write_count = 1;
    else
      write_count = (SLOT_W+1)'(prefix[LANES-1]) + (SLOT_W+1)'(lane_hit[LANES-1]);
  end

  // Lanes to slot groups
  always_comb begin
    for (int l = 0; l < LANES; l++)
      target[l] = write_slot_q[GROUP_W-1:0] + prefix[l][GROUP_W-1:0];
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_ref[g] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_hit[l] && target[l] == GROUP_W'(g))
          group_ref[g] = group_ref[g] | lane_ref[l*REF_W +: REF_W];
      end
    end
  end

  // Slot writes
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      offset[k]     = SLOT_W'(k) - write_slot_q;
      slot_write[k] = (SLOT_W+1)'(offset[k]) < write_count;
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    logic             flush_q;
    logic [REF_W-1:0] ref_q;

    bin_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[k])
    );

    always_ff @(posedge slot_clock[k]) begin
      flush_q <= lane_flush;
      ref_q   <= group_ref[k % GROUPS];
    end

    assign slot_flush[k] = flush_q;
    assign slot_ref[k]   = ref_q;
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= '0;
      read_slot_q  <= '0;
      count_q      <= '0;
    end else begin
      write_slot_q <= write_slot_q + write_count[SLOT_W-1:0];
      read_slot_q  <= read_slot_q + SLOT_W'(pop);
      count_q      <= count_q + write_count - (SLOT_W+1)'(pop);
    end
  end

  // Head
  assign head_valid = count_q != '0;
  assign head_flush = slot_flush[read_slot_q];
  assign head_ref   = slot_ref[read_slot_q];

  // Credits keep the FIFO from overflowing
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (count_q + write_count) <= (SLOT_W+1)'(DEPTH) + (SLOT_W+1)'(pop));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pop |-> head_valid);

endmodule

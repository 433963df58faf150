// Valid, done, exception and recovery-pending bits of every entry, with the completion ports.

module rob_complete #(
  parameter int CHUNKS = 64,
  parameter int CW     = $clog2(CHUNKS)
) (
  input  logic                     clk_core,
  input  logic                     core_clear,
  input  logic                     scan_en,

  // COMPLETION PORTS
  input  logic [11:0]              cmpl_valid,
  input  logic [12*(CW+3)-1:0]     cmpl_tag,
  input  logic [11:0]              cmpl_exc,

  // ALLOCATION
  input  logic                     alloc_valid,
  input  logic                     alloc_squashed,
  input  logic [CHUNKS-1:0]        alloc_hot,
  input  logic [3:0]               alloc_count,

  // SQUASH AND WALK
  input  logic [CHUNKS*8-1:0]      squash_lanes,
  input  logic [CHUNKS-1:0]        squash_touch,
  input  logic                     walk_step,
  input  logic [CW-1:0]            walk_chunk,

  // ENTRY STATE
  output logic [CHUNKS*8-1:0]      entry_valid,
  output logic [CHUNKS*8-1:0]      entry_ready,
  output logic [CHUNKS*8-1:0]      entry_exc,
  output logic [CHUNKS*8-1:0]      entry_rp
);

  localparam int TW = CW + 3;

  // PORT CAPTURE
  logic [11:0]   port_valid_q;
  logic [11:0]   port_exc_q;
  logic [TW-1:0] port_tag_q [12];

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      port_valid_q <= '0;
    end else begin
      port_valid_q <= cmpl_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    port_exc_q <= cmpl_exc;
    for (int p = 0; p < 12; p++) begin
      port_tag_q[p] <= cmpl_tag[p*TW +: TW];
    end
  end

  // TAG DECODE
  logic [CHUNKS-1:0] port_chunk_hit [12];
  logic [7:0]        port_lane_hit [12];
  logic [7:0]        port_lane_exc [12];

  always_comb begin
    for (int p = 0; p < 12; p++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        port_chunk_hit[p][c] = port_valid_q[p] && port_tag_q[p][TW-1:3] == CW'(c);
      end
      for (int l = 0; l < 8; l++) begin
        port_lane_hit[p][l] = (port_tag_q[p][2:0] == 3'(l));
      end
      port_lane_exc[p] = port_lane_hit[p] & {8{port_exc_q[p]}};
    end
  end

  // ALLOCATED LANES
  logic [7:0] count_lanes;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      count_lanes[l] = alloc_count[3] | (alloc_count[2:0] > 3'(l));
    end
  end

  // ENTRY BITS, ONE GATED CLOCK A CHUNK
  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    logic       chunk_clk;
    logic       alloc_here;
    logic       walk_here;
    logic       complete_here;
    logic [7:0] squash;
    logic [7:0] done_set;
    logic [7:0] exc_set;
    logic [7:0] valid_q;
    logic [7:0] ready_q;                 // done without an exception
    logic [7:0] exc_q;
    logic [7:0] rp_q;

    assign alloc_here = alloc_valid & alloc_hot[c];
    assign walk_here = walk_step & (walk_chunk == CW'(c));
    assign squash = squash_lanes[c*8 +: 8];

    always_comb begin
      complete_here = 1'b0;
      done_set = '0;
      exc_set = '0;
      for (int p = 0; p < 12; p++) begin
        complete_here = complete_here | port_chunk_hit[p][c];
        done_set = done_set | (port_lane_hit[p] & {8{port_chunk_hit[p][c]}});
        exc_set = exc_set | (port_lane_exc[p] & {8{port_chunk_hit[p][c]}});
      end
    end

    rob_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (alloc_here | complete_here | squash_touch[c] | walk_here | core_clear),
      .test_enable (scan_en),
      .gated_clk   (chunk_clk)
    );

    always_ff @(posedge chunk_clk) begin
      if (core_clear) begin
        valid_q <= '0;
        ready_q <= '0;
        exc_q <= '0;
        rp_q <= '0;
      end else if (alloc_here) begin
        // A chunk dispatched in the squash cycle of its thread arrives already squashed
        valid_q <= alloc_squashed ? 8'h00 : count_lanes;
        ready_q <= alloc_squashed ? 8'hff : ~count_lanes;
        exc_q <= '0;
        rp_q <= alloc_squashed ? count_lanes : 8'h00;
      end else begin
        valid_q <= valid_q & ~squash;
        ready_q <= ((ready_q | done_set) & ~(exc_q | (exc_set & valid_q))) | squash;
        exc_q <= (exc_q | (exc_set & valid_q)) & ~squash;
        rp_q <= (rp_q & ~{8{walk_here}}) | (valid_q & squash);
      end
    end

    assign entry_valid[c*8 +: 8] = valid_q;
    assign entry_ready[c*8 +: 8] = ready_q;
    assign entry_exc[c*8 +: 8] = exc_q;
    assign entry_rp[c*8 +: 8] = rp_q;
  end

endmodule

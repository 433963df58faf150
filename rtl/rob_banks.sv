// Payload, recovery and chunk PC macros with their read address selects and the PC read ports.

module rob_banks #(
  parameter int CHUNKS = 64,
  parameter int CW     = $clog2(CHUNKS)
) (
  input  logic               clk_core,
  input  logic               core_clear,
  input  logic               scan_en,

  // WRITE
  input  logic               write_en,
  input  logic [CW-1:0]      write_chunk,
  input  logic [8*64-1:0]    write_payload,
  input  logic [8*32-1:0]    write_recovery,
  input  logic [127:0]       write_pc,

  // RETIRE READ
  input  logic [1:0]         read_group_valid,
  input  logic [2*CW-1:0]    read_head,
  input  logic [2*CW-1:0]    read_next,
  input  logic [2*3-1:0]     read_offset,
  output logic [2*8*64-1:0]  read_payload,
  output logic [2*128-1:0]   read_pc,

  // RECOVERY WALK
  input  logic               walk_read,
  input  logic [CW-1:0]      walk_chunk,
  output logic [8*32-1:0]    walk_words,

  // PC READ PORTS
  input  logic [1:0]         pc_valid,
  input  logic [2*CW-1:0]    pc_chunk,
  output logic [1:0]         pc_rvalid,
  output logic [2*128-1:0]   pc_data
);

  logic [5:0]      write_row;
  logic [1:0][7:0] next_lanes;   // lanes below the head offset, per group

  assign write_row = 6'(write_chunk);

  // LANE BANK ROW SELECT
  for (genvar g = 0; g < 2; g++) begin : g_next_lanes
    assign next_lanes[g] = (8'd1 << read_offset[g*3 +: 3]) - 8'd1;
  end

  // RETIRE PAYLOAD, TWO COPIES OF EIGHT LANE BANKS
  for (genvar i = 0; i < 16; i++) begin : g_payload
    localparam int COPY = i / 8;
    localparam int LANE = i % 8;

    logic [CW-1:0] read_row;

    assign read_row = next_lanes[COPY][LANE] ? read_next[COPY*CW +: CW] : read_head[COPY*CW +: CW];

    rob_sram u_sram (
      .clk   (clk_core),
      .wen   (write_en),
      .waddr (write_row),
      .wdata (write_payload[LANE*64 +: 64]),
      .ren   (read_group_valid[COPY]),
      .raddr (6'(read_row)),
      .rdata (read_payload[i*64 +: 64])
    );
  end

  // RECOVERY FIELDS, TWO LANES A MACRO
  for (genvar m = 0; m < 4; m++) begin : g_recovery
    rob_sram u_sram (
      .clk   (clk_core),
      .wen   (write_en),
      .waddr (write_row),
      .wdata (write_recovery[m*64 +: 64]),
      .ren   (walk_read),
      .raddr (6'(walk_chunk)),
      .rdata (walk_words[m*64 +: 64])
    );
  end

  // PC READ PORT CAPTURE
  logic [1:0]       pc_capture_valid;
  logic [2*CW-1:0]  pc_capture_chunk;
  logic [1:0]       pc_read_valid;
  logic [2*128-1:0] pc_port_word;   // copies 0 and 1, one record a port

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      pc_capture_valid <= '0;
      pc_read_valid <= '0;
      pc_rvalid <= '0;
    end else begin
      pc_capture_valid <= pc_valid;
      pc_read_valid <= pc_capture_valid;
      pc_rvalid <= pc_read_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    pc_capture_chunk <= pc_chunk;
  end

  // CHUNK PC, FOUR COPIES OF TWO HALVES
  for (genvar i = 0; i < 8; i++) begin : g_pc
    localparam int COPY = i / 2;
    localparam int HALF = i % 2;

    logic          read_enable;
    logic [CW-1:0] read_row;
    logic [63:0]   read_word;

    // Copies 0 and 1 serve the PC read ports, copies 2 and 3 the retire groups.
    if (COPY < 2) begin : g_port
      assign read_enable = pc_capture_valid[COPY];
      assign read_row = pc_capture_chunk[COPY*CW +: CW];
      assign pc_port_word[COPY*128 + HALF*64 +: 64] = read_word;
    end else begin : g_retire
      localparam int GROUP = COPY - 2;

      assign read_enable = read_group_valid[GROUP];
      assign read_row = (read_offset[GROUP*3 +: 3] == 3'd0) ? read_head[GROUP*CW +: CW] : read_next[GROUP*CW +: CW];
      assign read_pc[GROUP*128 + HALF*64 +: 64] = read_word;
    end

    rob_sram u_sram (
      .clk   (clk_core),
      .wen   (write_en),
      .waddr (write_row),
      .wdata (write_pc[HALF*64 +: 64]),
      .ren   (read_enable),
      .raddr (6'(read_row)),
      .rdata (read_word)
    );
  end

  // PC READ ANSWER
  for (genvar p = 0; p < 2; p++) begin : g_pc_answer
    logic         answer_clk;
    logic [127:0] answer_word;

    rob_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (pc_read_valid[p] | core_clear),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      answer_word <= pc_port_word[p*128 +: 128];
    end

    assign pc_data[p*128 +: 128] = answer_word;
  end

endmodule

// Resets each clock domain of a netlist alone and checks that no control output is unknown.
`timescale 1ns/1ps

module reset_xcheck_tb;

  parameter int CHUNK_BITS = 6;

  // CLOCKS
  localparam real CORE_PERIOD = 0.952;
  localparam real RING_PERIOD = 5.0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // CONTROL OUTPUTS
  // Only the valid, ready and last bits are checked. The tags, payloads and PC
  // records beside them carry meaning only while their valid is high, and a
  // record read from a macro row that was never written is unknown.
  wire [3:0] disp_ready;
  wire [CHUNK_BITS-1:0] disp_tag;
  wire [7:0] ret_valid;
  wire ret_exc_valid;
  wire rcv_valid;
  wire rcv_last;
  wire [3:0] flush_valid;
  wire [1:0] pc_rvalid;
  wire ring_out_valid;

  // Every input is held at its idle value, so an unknown output can only come
  // from the block's own state.
  rob dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .disp_valid     ('0),
    .disp_thread    ('0),
    .disp_count     ('0),
    .disp_payload   ('0),
    .disp_recovery  ('0),
    .disp_pc        ('0),
    .disp_ready     (disp_ready),
    .disp_tag       (disp_tag),
    .cmpl_valid     ('0),
    .cmpl_tag       ('0),
    .cmpl_exc       ('0),
    .mp_valid       ('0),
    .mp_thread      ('0),
    .mp_tag         ('0),
    .flush_valid    (flush_valid),
    .ret_valid      (ret_valid),
    .ret_exc_valid  (ret_exc_valid),
    .rcv_valid      (rcv_valid),
    .rcv_last       (rcv_last),
    .pc_valid       ('0),
    .pc_chunk       ('0),
    .pc_rvalid      (pc_rvalid),
    .ring_in_valid  ('0),
    .ring_in_write  ('0),
    .ring_in_node   ('0),
    .ring_in_addr   ('0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid)
  );

  // CHECKS
  // A domain is checked from the third edge of its clock after its reset
  // falls, when its clear has reached every register, to the end of the run.
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  string phase = "power-up";
  int core_samples = 0;
  int ring_samples = 0;
  int tag_samples = 0;
  int unknowns = 0;

  function automatic void expect_known(string name, bit unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 20)
        $error("%s is unknown at %0t ps (%s)", name, $realtime, phase);
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_checked) begin
      core_samples++;
      expect_known("disp_ready", $isunknown(disp_ready));
      expect_known("ret_valid", $isunknown(ret_valid));
      expect_known("ret_exc_valid", $isunknown(ret_exc_valid));
      expect_known("rcv_valid", $isunknown(rcv_valid));
      expect_known("rcv_last", $isunknown(rcv_last));
      expect_known("flush_valid", $isunknown(flush_valid));
      expect_known("pc_rvalid", $isunknown(pc_rvalid));

      // disp_tag is a field of the dispatch handshake and counts only while
      // some disp_ready bit is high.
      if (disp_ready !== 4'b0 && !$isunknown(disp_ready)) begin
        tag_samples++;
        expect_known("disp_tag", $isunknown(disp_tag));
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checked) begin
      ring_samples++;
      expect_known("ring_out_valid", $isunknown(ring_out_valid));
    end
  end

  // RESET SEQUENCE
  // The ring is reset first while the core still holds its power-up state, so
  // its own output is shown to be known whatever the core holds. Each reset
  // falls and rises away from its clock edges.
  int ready_wait;

  initial begin
    repeat (4) @(posedge clk_ring);

    phase = "ring reset alone, core unknown";
    #1.3 rst_ring_n = 1'b0;
    repeat (3) @(posedge clk_ring);
    ring_checked = 1'b1;
    repeat (5) @(posedge clk_ring);
    #1.3 rst_ring_n = 1'b1;
    repeat (8) @(posedge clk_ring);

    phase = "core reset alone, ring running";
    #0.3 rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    core_checked = 1'b1;
    repeat (13) @(posedge clk_core);
    #0.3 rst_core_n = 1'b1;

    ready_wait = 0;
    while (disp_ready !== 4'hF && ready_wait < 40) begin
      @(posedge clk_ring);
      ready_wait++;
    end
    if (disp_ready !== 4'hF)
      $error("disp_ready is %b %0d ring cycles after the core reset", disp_ready, ready_wait);
    else
      $display("disp_ready high within %0d ring cycles of the core reset", ready_wait);
    repeat (100) @(posedge clk_core);

    phase = "ring reset alone, core running";
    #1.3 rst_ring_n = 1'b0;
    repeat (8) @(posedge clk_ring);
    #1.3 rst_ring_n = 1'b1;
    repeat (30) @(posedge clk_ring);

    // RESULT
    if (tag_samples == 0)
      $error("disp_tag was never checked");
    $display("checked %0d core and %0d ring cycles, disp_tag in %0d, %0d unknown samples",
             core_samples, ring_samples, tag_samples, unknowns);
    if (unknowns != 0 || tag_samples == 0 || disp_ready !== 4'hF)
      $fatal(1, "reset X check failed");
    $display("reset X check passed");
    $finish;
  end

endmodule

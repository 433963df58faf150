// Shifts a pseudo-random stream through every scan chain of a netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam int MAX_CYCLES = 8192;

  // SHIFT CLOCK AND PORTS
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  rob dut (
    .clk_core       (clock),
    .clk_ring       (clock),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .disp_valid     ('0),
    .disp_thread    ('0),
    .disp_count     ('0),
    .disp_payload   ('0),
    .disp_recovery  ('0),
    .disp_pc        ('0),
    .cmpl_valid     ('0),
    .cmpl_tag       ('0),
    .cmpl_exc       ('0),
    .mp_valid       ('0),
    .mp_thread      ('0),
    .mp_tag         ('0),
    .pc_valid       ('0),
    .pc_chunk       ('0),
    .ring_in_valid  ('0),
    .ring_in_write  ('0),
    .ring_in_node   ('0),
    .ring_in_addr   ('0),
    .ring_in_data   ('0)
  );

  // CHAIN DESCRIPTION
  int length [CHAINS];
  int invert [CHAINS];
  int window;
  int cycles;

  initial begin
    if (!$value$plusargs("window=%d", window))
      window = 128;
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", c), invert[c]))
        $fatal(1, "chain %0d: length or inversion not given", c);
      if (length[c] < 1 || length[c] + window > MAX_CYCLES)
        $fatal(1, "chain %0d: length %0d out of range", c, length[c]);
      if (length[c] + window > cycles)
        cycles = length[c] + window;
    end
  end

  // STREAMS
  // Each chain gets its own xorshift seed, so a chain that delivers another
  // chain's stream fails even when both have the same length.
  logic sent [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // SHIFT AND COMPARE
  // Bit n enters at rising edge n and leaves the last flop of a chain of L
  // flops at edge n+L-1, so it is read after that edge.
  int checked [CHAINS];
  int failed [CHAINS];
  int first_failure [CHAINS];

  initial begin
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9E37_79B9 * (c + 1);
      checked[c] = 0;
      failed[c] = 0;
      first_failure[c] = -1;
    end

    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = xorshift(state[c]);
        sent[c][n] = state[c][0];
        scan_in[c] = state[c][0];
      end
      #4 clock = 1'b1;
      #5 clock = 1'b0;

      for (int c = 0; c < CHAINS; c++) begin
        int first;
        first = n - length[c] + 1;
        if (first >= 0 && first < window) begin
          checked[c]++;
          if (scan_out[c] !== (sent[c][first] ^ invert[c][0])) begin
            failed[c]++;
            if (first_failure[c] < 0)
              first_failure[c] = n;
          end
        end
      end
      #1;
    end

    // RESULT
    begin
      int bad;
      bad = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (failed[c] != 0 || checked[c] != window) begin
          bad++;
          $error("chain %0d: %0d of %0d bits wrong after %0d flops, first at cycle %0d",
                 c, failed[c], checked[c], length[c], first_failure[c]);
        end else begin
          $display("chain %0d: %0d flops, %0s, %0d bits shifted through",
                   c, length[c], invert[c] ? "inverting" : "not inverting", checked[c]);
        end
      end
      if (bad != 0)
        $fatal(1, "scan shift failed on %0d of %0d chains", bad, CHAINS);
      $display("scan shift passed on %0d chains", CHAINS);
      $finish;
    end
  end

endmodule

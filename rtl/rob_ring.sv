// Ring node with its registers and the configuration and debug crossings to the core clock.

module rob_ring #(
  parameter int CHUNKS = 64,
  parameter int CW     = $clog2(CHUNKS)
) (
  input  logic            clk_ring,
  input  logic            ring_clear,
  input  logic            clk_core,
  input  logic            core_clear,
  input  logic            scan_en,

  // RING PACKETS
  input  logic            ring_in_valid,
  input  logic            ring_in_write,
  input  logic [5:0]      ring_in_node,
  input  logic [3:0]      ring_in_addr,
  input  logic [31:0]     ring_in_data,
  output logic            ring_out_valid,
  output logic            ring_out_write,
  output logic [5:0]      ring_out_node,
  output logic [3:0]      ring_out_addr,
  output logic [31:0]     ring_out_data,

  // CONFIGURATION IN FORCE
  output logic            cfg_valid,
  output logic [3:0]      cfg_enable,
  output logic [4*7-1:0]  cfg_quota,

  // DEBUG VALUES
  input  logic [6:0]      dbg_free,
  input  logic [4*7-1:0]  dbg_held,
  input  logic [4*CW-1:0] dbg_head,
  input  logic [4*CW-1:0] dbg_tail,
  input  logic [3:0]      dbg_listed
);

  localparam int CONFIG_BITS = 4 + 4*7;
  localparam int HELD_BASE = 7;
  localparam int HEAD_BASE = HELD_BASE + 4*7;
  localparam int TAIL_BASE = HEAD_BASE + 4*CW;
  localparam int LISTED_BASE = TAIL_BASE + 4*CW;
  localparam int SNAPSHOT_BITS = LISTED_BASE + 4;
  localparam logic [6:0] QUOTA_RESET = 7'(CHUNKS);

  // PACKET DECODE
  logic       node_here;
  logic       node_answer;
  logic       write_here;
  logic       control_write;
  logic [3:0] quota_write;
  logic [5:0] next_node;

  assign node_here = (ring_in_node == 6'd0);
  assign node_answer = (ring_in_node == 6'h3f);
  assign write_here = ring_in_valid & node_here & ring_in_write;
  assign control_write = write_here & (ring_in_addr == 4'd0);

  for (genvar t = 0; t < 4; t++) begin : g_quota_write
    assign quota_write[t] = write_here & (ring_in_addr == 4'(t + 1));
  end

  assign next_node = (node_here | node_answer) ? 6'h3f : ring_in_node - 6'd1;

  // WRITABLE REGISTERS
  logic            config_clk;
  logic [3:0]      control_enable;   // CONTROL bits 3:0
  logic [3:0][6:0] quota;

  rob_clock_gate u_config_gate (
    .clk         (clk_ring),
    .enable      (control_write | (|quota_write) | ring_clear),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (ring_clear) begin
      control_enable <= 4'hf;
      quota <= {4{QUOTA_RESET}};
    end else begin
      if (control_write) begin
        control_enable <= ring_in_data[3:0];
      end
      for (int t = 0; t < 4; t++) begin
        if (quota_write[t]) begin
          quota[t] <= ring_in_data[6:0];
        end
      end
    end
  end

  // DEBUG SHADOW REGISTERS
  logic                     snapshot_capture;
  logic [SNAPSHOT_BITS-1:0] snapshot_hold;
  logic                     shadow_clk;
  logic [6:0]               free_shadow;
  logic [3:0][6:0]          held_shadow;
  logic [3:0][CW-1:0]       head_shadow;
  logic [3:0][CW-1:0]       tail_shadow;
  logic [3:0]               listed_shadow;

  rob_clock_gate u_shadow_gate (
    .clk         (clk_ring),
    .enable      (snapshot_capture | ring_clear),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (ring_clear) begin
      free_shadow <= '0;
      held_shadow <= '0;
      head_shadow <= '0;
      tail_shadow <= '0;
      listed_shadow <= '0;
    end else begin
      free_shadow <= snapshot_hold[6:0];
      held_shadow <= snapshot_hold[HELD_BASE +: 4*7];
      head_shadow <= snapshot_hold[HEAD_BASE +: 4*CW];
      tail_shadow <= snapshot_hold[TAIL_BASE +: 4*CW];
      listed_shadow <= snapshot_hold[LISTED_BASE +: 4];
    end
  end

  // REGISTER READ
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (ring_in_addr == 4'd0) begin
      read_data[3:0] = control_enable;
    end
    if (ring_in_addr == 4'd8) begin
      read_data[6:0] = free_shadow;
    end
    for (int t = 0; t < 4; t++) begin
      if (ring_in_addr == 4'(t + 1)) begin
        read_data[6:0] = quota[t];
      end
      if (ring_in_addr == 4'(t + 9)) begin
        read_data[6:0] = held_shadow[t];
        read_data[8 +: CW] = head_shadow[t];
        read_data[16 +: CW] = tail_shadow[t];
        read_data[24] = listed_shadow[t];
      end
    end
  end

  // OUTGOING PACKET
  logic packet_clk;

  rob_clock_gate u_packet_gate (
    .clk         (clk_ring),
    .enable      (ring_in_valid | ring_clear),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge clk_ring) begin
    if (ring_clear) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge packet_clk) begin
    ring_out_write <= ring_in_write;
    ring_out_node <= next_node;
    ring_out_addr <= ring_in_addr;
    if (node_here & ~ring_in_write) begin
      ring_out_data <= read_data;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // CONFIGURATION CROSSING, RING SIDE
  logic                   cfg_req;
  logic                   cfg_ack;
  logic                   cfg_ack_sync;
  logic                   cfg_load;
  logic                   cfg_hold_clk;
  logic [CONFIG_BITS-1:0] cfg_hold;

  rob_sync u_cfg_ack_sync (
    .clk (clk_ring),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  assign cfg_load = ~cfg_req & ~cfg_ack_sync & ~ring_clear;

  always_ff @(posedge clk_ring) begin
    if (ring_clear) begin
      cfg_req <= 1'b0;
    end else begin
      cfg_req <= ~cfg_ack_sync;
    end
  end

  // The holding register has no clear, and its gate is not forced on during a
  // ring reset: a load at the clearing edge could change the word while the
  // core still sees the old request and captures it.
  rob_clock_gate u_cfg_hold_gate (
    .clk         (clk_ring),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gated_clk   (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold <= {quota, control_enable};
  end

  // CONFIGURATION CROSSING, CORE SIDE
  logic cfg_req_sync;
  logic cfg_capture;

  rob_sync u_cfg_req_sync (
    .clk (clk_core),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  assign cfg_capture = cfg_req_sync & ~cfg_ack;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_enable <= '0;
      cfg_quota <= '0;
    end else begin
      cfg_ack <= cfg_req_sync;
      if (cfg_capture) begin
        cfg_valid <= 1'b1;
        cfg_enable <= cfg_hold[3:0];
        cfg_quota <= cfg_hold[4 +: 4*7];
      end
    end
  end

  // DEBUG CROSSING, CORE SIDE
  logic       snapshot_req;
  logic       snapshot_ack;
  logic       snapshot_ack_sync;
  logic       snapshot_load;
  logic [3:0] snapshot_low_count;   // core cycles since the request fell

  rob_sync u_snapshot_ack_sync (
    .clk (clk_core),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  // After a core reset the request can drop for only two core cycles, which the
  // ring may miss and then capture the holding register while it reloads. Keep
  // the request low for 16 core cycles, more than two ring cycles, before it rises.
  always_ff @(posedge clk_core) begin
    if (core_clear | snapshot_req) begin
      snapshot_low_count <= '0;
    end else if (snapshot_low_count != 4'hf) begin
      snapshot_low_count <= snapshot_low_count + 4'd1;
    end
  end

  assign snapshot_load = ~snapshot_req & ~snapshot_ack_sync & (snapshot_low_count == 4'hf) & ~core_clear;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      snapshot_req <= 1'b0;
    end else begin
      snapshot_req <= snapshot_load | (snapshot_req & ~snapshot_ack_sync);
    end
  end

  always_ff @(posedge clk_core) begin
    if (snapshot_load) begin
      snapshot_hold <= {dbg_listed, dbg_tail, dbg_head, dbg_held, dbg_free};
    end
  end

  // DEBUG CROSSING, RING SIDE
  logic snapshot_req_sync;

  rob_sync u_snapshot_req_sync (
    .clk (clk_ring),
    .d   (snapshot_req),
    .q   (snapshot_req_sync)
  );

  assign snapshot_capture = snapshot_req_sync & ~snapshot_ack;

  // A ring reset sets the acknowledge rather than clearing it. A request that the
  // core raised before the reset is then retired unread, so the first snapshot
  // after the reset is sampled after it and not up to a whole reset old.
  always_ff @(posedge clk_ring) begin
    if (ring_clear) begin
      snapshot_ack <= 1'b1;
    end else begin
      snapshot_ack <= snapshot_req_sync;
    end
  end

endmodule

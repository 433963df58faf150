// Reset synchronizer and clear pipeline of one clock domain.

module rob_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic clear
);

  logic sync_stage1;
  logic sync_stage2;
  logic pipe_stage1;
  logic pipe_stage2;

  // ASYNCHRONOUS ASSERTION, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // CLEAR PIPELINE
  // Two plain flops follow the synchronizer so that the assertion of the reset
  // also reaches every synchronous clear at a clock edge and is timed with it.
  always_ff @(posedge clk) begin
    pipe_stage1 <= sync_stage2;
    pipe_stage2 <= pipe_stage1;
  end

  assign clear = ~pipe_stage2;

endmodule

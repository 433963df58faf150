// Behavioural model of the register-file macro for simulation.

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] rows [0:63];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read and a write of one row at the same edge return the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end
  end

endmodule

// Behavioural model of the 128 x 64 one-read one-write register file macro.
module fakeregfile_128x64 (
    output reg  [63:0] rdata_out,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire        wclk,
    input  wire        rclk
);

  reg [63:0] words [0:127];

  // READ
  // A read and a write of the same word on one edge return the old contents.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end
  end

  // WRITE
  always @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

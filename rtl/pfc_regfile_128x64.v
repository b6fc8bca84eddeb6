// One-read one-write 128 x 64 register file with a bit write mask on the kit macro.
module pfc_regfile_128x64 (
    input  wire        clock,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
      .rdata_out(read_data),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in(write_mask),
      .wen_in(write_enable),
      .ren_in(read_enable),
      .wclk(clock),
      .rclk(clock)
  );

endmodule

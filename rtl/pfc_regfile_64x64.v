// One-read one-write 64 x 64 register file on the kit macro.
module pfc_regfile_64x64 (
    input  wire        clock,
    input  wire        test_enable,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data
);

  // CLOCK GATES
  // As in the 128 x 64 wrapper, each macro clock runs only in cycles with an access on its port.
  wire read_clock;
  wire write_clock;

  pfc_clock_gate u_read_clock_gate (
      .clock(clock),
      .enable(read_enable),
      .test_enable(test_enable),
      .gated_clock(read_clock)
  );

  pfc_clock_gate u_write_clock_gate (
      .clock(clock),
      .enable(write_enable),
      .test_enable(test_enable),
      .gated_clock(write_clock)
  );

  fakeregfile_64x64 u_macro (
      .rdata_out(read_data),
      .raddr_in(read_address),
      .waddr_in(write_address),
      .wdata_in(write_data),
      .wmask_in({64{1'b1}}),
      .wen_in(write_enable),
      .ren_in(read_enable),
      .wclk(write_clock),
      .rclk(read_clock)
  );

endmodule

// Parity and CRC checks of the decoded L-SIG and signal fields.
module pfc_sig_check (
    input  wire [17:0] lsig,            // L-SIG bits 0 to 17
    input  wire [45:0] primary,         // HT-SIG, VHT-SIG-A, HE-SIG-A or U-SIG, bits 0 to 45
    input  wire [45:0] second,          // second U-SIG, bits 0 to 45
    output wire        lsig_parity_ok,
    output wire        lsig_rate_ok,
    output wire [1:0]  lsig_length_mod3,
    output wire        primary_crc8_ok,
    output wire        primary_crc4_ok,
    output wire        second_crc4_ok
);

  // L-SIG
  assign lsig_parity_ok = ~^lsig;
  assign lsig_rate_ok = (lsig[3:0] == 4'b1011);

  // LENGTH (bits 5 to 16) modulo 3 from the sum of its base-4 digits, since 4 = 1 modulo 3.
  wire [4:0] digit_sum = {3'd0, lsig[6:5]} + {3'd0, lsig[8:7]} + {3'd0, lsig[10:9]} +
                         {3'd0, lsig[12:11]} + {3'd0, lsig[14:13]} + {3'd0, lsig[16:15]};
  wire [4:0] remainder = digit_sum % 5'd3;

  assign lsig_length_mod3 = remainder[1:0];

  // CRC
  // Register preset to ones, x^8 + x^2 + x + 1, message bit 0 first. Returns the register
  // after bits 0 to 33 in [15:8] and after bits 0 to 41 in [7:0].
  function [15:0] crc_registers(input [41:0] message);
    integer index;
    reg [7:0] register;
    reg       feedback;
    begin
      register = 8'hFF;
      crc_registers = 16'd0;
      for (index = 0; index < 42; index = index + 1) begin
        if (index == 34) begin
          crc_registers[15:8] = register;
        end
        feedback = register[7] ^ message[index];
        register = {register[6:0], 1'b0} ^ {5'd0, {3{feedback}}};
      end
      crc_registers[7:0] = register;
    end
  endfunction

  wire [15:0] primary_registers = crc_registers(primary[41:0]);
  wire [15:0] second_registers = crc_registers(second[41:0]);

  // The CRC is sent inverted, c7 first.
  wire [7:0] primary_crc8 = {primary[34], primary[35], primary[36], primary[37],
                             primary[38], primary[39], primary[40], primary[41]};
  wire [3:0] primary_crc4 = {primary[42], primary[43], primary[44], primary[45]};
  wire [3:0] second_crc4 = {second[42], second[43], second[44], second[45]};

  assign primary_crc8_ok = (primary_crc8 == ~primary_registers[15:8]);
  assign primary_crc4_ok = (primary_crc4 == ~primary_registers[7:4]);
  assign second_crc4_ok = (second_crc4 == ~second_registers[7:4]);

endmodule

// Format decision for a decoded signal field.
module pfc_format (
    input  wire       ht,
    input  wire       repetition,
    input  wire       extended_range,
    input  wire [1:0] length_mod3,
    input  wire       crc8_ok,
    input  wire       crc4_ok,
    input  wire       format_bit,       // HE-SIG-A bit 0
    input  wire       uplink,           // U-SIG bit 6
    input  wire [1:0] ppdu_type,        // U-SIG bits 26 and 27
    output wire [3:0] format,
    output wire       crc_ok
);

  // FORMAT CODES
  localparam [3:0] NON_HT = 4'd0;
  localparam [3:0] HT_MF = 4'd1;
  localparam [3:0] VHT = 4'd2;
  localparam [3:0] HE_SU = 4'd3;
  localparam [3:0] HE_ER_SU = 4'd4;
  localparam [3:0] HE_MU = 4'd5;
  localparam [3:0] HE_TB = 4'd6;
  localparam [3:0] EHT_MU = 4'd7;
  localparam [3:0] EHT_TB = 4'd8;

  // DECISION
  wire [3:0] eht_format = (uplink && ppdu_type == 2'd0) ? EHT_TB : EHT_MU;
  wire [3:0] he_format = (length_mod3 == 2'd2) ? HE_MU : format_bit ? HE_SU : HE_TB;
  wire [3:0] repetition_format = extended_range ? HE_ER_SU : (length_mod3 == 2'd0) ? eht_format : he_format;

  assign crc_ok = repetition ? crc4_ok : crc8_ok;
  assign format = !crc_ok ? NON_HT : ht ? HT_MF : !repetition ? VHT : repetition_format;

endmodule

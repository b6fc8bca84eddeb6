// Add-compare-select of one trellis butterfly with 8-bit modulo path metrics.
module pfc_acs_butterfly (
    input  wire [7:0] metric_even,      // predecessor 2j
    input  wire [7:0] metric_odd,       // predecessor 2j+1
    input  wire [3:0] branch_same,      // metric of the pair on 2j -> j and 2j+1 -> j+32
    input  wire [3:0] branch_other,     // metric of the pair on 2j+1 -> j and 2j -> j+32
    input  wire [3:0] half_difference,  // (branch_other - branch_same) / 2, signed
    output wire [7:0] metric_low,       // state j
    output wire [7:0] metric_high,      // state j+32
    output wire       decision_low,
    output wire       decision_high
);

  // CANDIDATES
  wire [7:0] even_to_low  = metric_even + {4'd0, branch_same};
  wire [7:0] odd_to_low   = metric_odd + {4'd0, branch_other};
  wire [7:0] even_to_high = metric_even + {4'd0, branch_other};
  wire [7:0] odd_to_high  = metric_odd + {4'd0, branch_same};

  // COMPARE
  // The candidate difference is taken from the old metrics and the branch difference, so the
  // compare runs beside the candidate adders rather than behind them.
  wire [7:0] metric_difference = metric_odd - metric_even;
  wire [7:0] branch_difference = {{3{half_difference[3]}}, half_difference, 1'b0};
  wire [7:0] low_difference    = metric_difference + branch_difference;
  wire [7:0] high_difference   = metric_difference - branch_difference;

  assign decision_low  = low_difference[7];
  assign decision_high = high_difference[7];

  // SELECT
  assign metric_low  = decision_low ? odd_to_low : even_to_low;
  assign metric_high = decision_high ? odd_to_high : even_to_high;

endmodule

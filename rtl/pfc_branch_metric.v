// Branch inputs and the four branch metrics of one trellis step.
module pfc_branch_metric (
    input  wire [7:0]  sum_a,
    input  wire [7:0]  sum_b,
    output wire [15:0] branch_metric,   // coded pair c = {A, B} at [4c+3:4c], 0..12
    output wire [15:0] half_difference  // (metric of pair 3-c minus metric of pair c) / 2, signed
);

  // BRANCH INPUTS
  function [2:0] branch_input;
    input [7:0] sum;
    reg   [7:0] magnitude;
    reg   [1:0] level;
    begin
      magnitude = sum[7] ? (~sum + 8'd1) : sum;
      level = (magnitude > 8'd5) ? 2'd3 : magnitude[2:1];
      branch_input = sum[7] ? (~{1'b0, level} + 3'd1) : {1'b0, level};
    end
  endfunction

  wire [2:0] input_a = branch_input(sum_a);
  wire [2:0] input_b = branch_input(sum_b);

  // PER-BIT TERMS
  wire [3:0] term_a_zero = 4'd3 + {input_a[2], input_a};
  wire [3:0] term_a_one  = 4'd3 - {input_a[2], input_a};
  wire [3:0] term_b_zero = 4'd3 + {input_b[2], input_b};
  wire [3:0] term_b_one  = 4'd3 - {input_b[2], input_b};

  // METRICS
  wire [3:0] metric_00 = term_a_zero + term_b_zero;
  wire [3:0] metric_01 = term_a_zero + term_b_one;
  wire [3:0] metric_10 = term_a_one + term_b_zero;
  wire [3:0] metric_11 = term_a_one + term_b_one;

  assign branch_metric = {metric_11, metric_10, metric_01, metric_00};

  // The pair metrics of c and 3-c add up to 12, so half their difference is 6 minus the metric of c.
  assign half_difference = {4'd6 - metric_11, 4'd6 - metric_10, 4'd6 - metric_01, 4'd6 - metric_00};

endmodule

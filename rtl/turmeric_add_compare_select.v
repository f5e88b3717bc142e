module turmeric_add_compare_select (
  input  [39:0] path_metrics,
  input  [31:0] branch_metrics,
  output [9:0]  new_metric,
  output [1:0]  survivor
);

  // candidates
  wire [9:0] candidate0;
  wire [9:0] candidate1;
  wire [9:0] candidate2;
  wire [9:0] candidate3;

  assign candidate0 = path_metrics[9:0] + {2'b00, branch_metrics[7:0]};
  assign candidate1 = path_metrics[19:10] + {2'b00, branch_metrics[15:8]};
  assign candidate2 = path_metrics[29:20] + {2'b00, branch_metrics[23:16]};
  assign candidate3 = path_metrics[39:30] + {2'b00, branch_metrics[31:24]};

  // six pair compares
  // Candidates differ by less than 512, so the sign of the later minus the
  // earlier candidate alone decides the modulo compare, and a tie keeps the
  // earlier one.
  wire [9:0] gap01;
  wire [9:0] gap02;
  wire [9:0] gap03;
  wire [9:0] gap12;
  wire [9:0] gap13;
  wire [9:0] gap23;

  assign gap01 = candidate1 - candidate0;
  assign gap02 = candidate2 - candidate0;
  assign gap03 = candidate3 - candidate0;
  assign gap12 = candidate2 - candidate1;
  assign gap13 = candidate3 - candidate1;
  assign gap23 = candidate3 - candidate2;

  wire keep01;
  wire keep02;
  wire keep03;
  wire keep12;
  wire keep13;
  wire keep23;

  assign keep01 = ~gap01[9];
  assign keep02 = ~gap02[9];
  assign keep03 = ~gap03[9];
  assign keep12 = ~gap12[9];
  assign keep13 = ~gap13[9];
  assign keep23 = ~gap23[9];

  // one-hot select
  wire [3:0] select;

  assign select[0] = keep01 & keep02 & keep03;
  assign select[1] = ~keep01 & keep12 & keep13;
  assign select[2] = ~keep02 & ~keep12 & keep23;
  assign select[3] = ~keep03 & ~keep13 & ~keep23;

  assign new_metric = ({10{select[0]}} & candidate0)
                    | ({10{select[1]}} & candidate1)
                    | ({10{select[2]}} & candidate2)
                    | ({10{select[3]}} & candidate3);

  assign survivor[0] = select[1] | select[3];
  assign survivor[1] = select[2] | select[3];

endmodule

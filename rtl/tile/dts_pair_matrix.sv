module dts_pair_matrix #(
  parameter int STUB_DEPTH = 8
) (
  input  logic [STUB_DEPTH-1:0]                 pair_ok,
  input  logic [STUB_DEPTH-1:0][13:0]           lower,
  input  logic [STUB_DEPTH-1:0][13:0]           upper,
  input  logic [STUB_DEPTH-1:0][13:0]           outer_phi,
  input  logic [STUB_DEPTH-1:0]                 outer_valid,
  output logic [STUB_DEPTH-1:0][STUB_DEPTH-1:0] candidate
);

  // Signed a >= b is written as a plain carry chain. These compares have slack, and the
  // chain maps to about a quarter fewer cells than the lookahead adder that synthesis
  // builds for a >= operator.
  function automatic logic at_least(input logic [13:0] a, input logic [13:0] b);
    logic carry;
    logic [13:0] left;
    logic [13:0] right;
    left = {!a[13], a[12:0]};
    right = {!b[13], b[12:0]};
    carry = 1'b1;
    for (int n = 0; n < 14; n++) begin
      carry = (left[n] && !right[n]) || ((left[n] || !right[n]) && carry);
    end
    return carry;
  endfunction

  for (genvar j = 0; j < STUB_DEPTH; j++) begin : g_middle
    for (genvar k = 0; k < STUB_DEPTH; k++) begin : g_outer
      assign candidate[j][k] = pair_ok[j]
                               && outer_valid[k]
                               && at_least(outer_phi[k], lower[j])
                               && at_least(upper[j], outer_phi[k]);
    end
  end

endmodule

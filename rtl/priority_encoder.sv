// =============================================================================
// priority_encoder.sv    Index of the lowest set bit of 64
// =============================================================================

module priority_encoder (
  input  logic [63:0]  bits,
  output logic         found,
  output logic [5:0]   index
);

  logic [7:0]         group_any;
  logic [7:0][2:0]    group_index;
  logic [2:0]         first_group;

  // Lowest set bit of eight, in two halving steps
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] value);
    logic        low_half;
    logic [3:0]  half;
    logic        low_pair;
    logic [1:0]  pair;
    low_half = |value[3:0];
    half     = low_half ? value[3:0] : value[7:4];
    low_pair = |half[1:0];
    pair     = low_pair ? half[1:0] : half[3:2];
    return {~low_half, ~low_pair, ~pair[0]};
  endfunction

  // Eight groups of eight, then the first group
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g]   = |bits[8*g +: 8];
      group_index[g] = lowest_of_eight(bits[8*g +: 8]);
    end
  end

  assign first_group = lowest_of_eight(group_any);
  assign found       = |group_any;
  assign index       = {first_group, group_index[first_group]};

endmodule

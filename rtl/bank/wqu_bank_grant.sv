// Grant decision of revision a0: each claim of the group, in age order, is granted
// whole when it fits in what the older grants left, and refused otherwise. exceeds[m]
// is set when the claims in mask m together exceed A.
module wqu_bank_grant (
  input  logic [15:1] exceeds,
  input  logic [3:0]  slots,
  output logic [3:0]  grant
);

  logic [15:1] fits;
  logic        first;
  logic        second;
  logic        third;
  logic        fourth;

  // fits[m]: the claims in mask m fit together
  assign fits = ~exceeds;

  assign first = slots[0] && fits[1];
  assign second = slots[1] && fits[{2'b01, first}];
  assign third = slots[2] && fits[{1'b1, second, first}];
  assign fourth = slots[3] && fits[{1'b1, third, second, first}];
  assign grant = {fourth, third, second, first};

endmodule

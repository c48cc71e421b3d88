module xtc_tile_booth (
  input  logic       valid,
  input  logic [3:0] code,
  output logic       first_positive,
  output logic       first_negative,
  output logic       second_one,
  output logic       second_two,
  output logic       second_negative,
  output logic       third_one,
  output logic       third_negative
);

  // The level 2 x code + 1 is the 5-bit word {code, 1}, recoded in radix 4
  // into digits of weight 1, 4 and 16, all zero for an invalid slot. The
  // delay line holds the code as {c3 ^ c2, c2, c1 ^ c0, c0}, so that most
  // digits are one gate from the register.
  assign first_positive  = valid & ~code[0];
  assign first_negative  = valid & code[0];
  assign second_one      = valid & code[1];
  assign second_two      = valid & ~code[1] & (code[2] ^ code[0]);
  assign second_negative = valid & code[2];
  assign third_one       = valid & code[3];
  assign third_negative  = valid & (code[3] ^ code[2]);

endmodule

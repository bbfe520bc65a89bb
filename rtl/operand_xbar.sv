module operand_xbar import vrf_pkg::*; (
  input  logic [LANES/2-1:0][5:0][8:0]  select,
  input  logic [BANKS-1:0][SLOT_W-1:0]  bank_data,
  input  logic [SLOT_W-1:0]             res_x,
  input  logic [SLOT_W-1:0]             res_y,
  input  logic [SLOT_W-1:0]             dly_x,
  input  logic [SLOT_W-1:0]             dly_y,
  input  logic [LANES/2-1:0][31:0]      scalar,
  output logic [5:0][SLOT_W-1:0]        slot_data
);

  // one-hot and-or per lane pair, bit order as the select codes
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      for (int p = 0; p < LANES / 2; p++) begin
        slot_data[s][64*p +: 64] = ({64{select[p][s][0]}} & bank_data[0][64*p +: 64])
                                 | ({64{select[p][s][1]}} & bank_data[1][64*p +: 64])
                                 | ({64{select[p][s][2]}} & bank_data[2][64*p +: 64])
                                 | ({64{select[p][s][3]}} & bank_data[3][64*p +: 64])
                                 | ({64{select[p][s][4]}} & res_x[64*p +: 64])
                                 | ({64{select[p][s][5]}} & res_y[64*p +: 64])
                                 | ({64{select[p][s][6]}} & dly_x[64*p +: 64])
                                 | ({64{select[p][s][7]}} & dly_y[64*p +: 64])
                                 | ({64{select[p][s][8]}} & {2{scalar[p]}});
      end
    end
  end

endmodule

// ETC2 or ASTC block and history record from a result vector.
module tce_pack
  import tce_pkg::*;
(
  input  logic                      codec,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RESULT_W-1:0]       result,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [127:0]              block,
  output logic [RECORD_W-1:0]       record
);

  wire [EP_W-1:0] endpoints = result[ERR16_W+IDX_W +: EP_W];
  wire [IDX_W-1:0] indices = result[ERR16_W +: IDX_W];
  wire [ERR16_W-1:0] error = result[ERR16_W-1:0];

  logic [63:0] etc2;
  logic [127:0] astc;

  // ETC2 word, pixel (x, y) at index bit 4x + y
  always_comb begin
    etc2[63:32] = endpoints[EP_W-1:16];
    for (int x = 0; x < 4; x++) begin
      for (int y = 0; y < 4; y++) begin
        etc2[16 + 4*x + y] = indices[2*(4*y + x) + 1];
        etc2[4*x + y] = indices[2*(4*y + x)];
      end
    end
  end

  // ASTC block, mode 8 with a 4x4 grid of 2-bit weights
  always_comb begin
    astc = '0;
    astc[10:0] = 11'h042;
    astc[16:13] = 4'd8;
    for (int k = 0; k < 6; k++) begin
      astc[17 + 8*k +: 8] = endpoints[EP_W-1-8*k -: 8];
    end
    for (int p = 0; p < 16; p++) begin
      astc[127 - 2*p] = indices[2*p];
      astc[126 - 2*p] = indices[2*p + 1];
    end
  end

  assign block = codec ? astc : {64'd0, etc2};
  assign record = {endpoints, error};

endmodule

// Four palette colours of an endpoint set: one ETC2 sub-block or the ASTC mode 8 pair
module tce_palette
  import tce_pkg::*;
(
  input  logic             codec,
  input  logic [EP_W-1:0]  endpoints,
  input  logic             sub_block,
  output logic [PAL_W-1:0] palette
);

  logic             differential;
  logic [2:0]       codeword;
  logic [7:0]       modifier_a;
  logic [7:0]       modifier_b;
  logic [PAL_W-1:0] etc2_palette;
  logic [PAL_W-1:0] astc_palette;

  assign differential = endpoints[17];
  assign codeword = sub_block ? endpoints[20:18] : endpoints[23:21];

  // intensity modifier table
  always_comb begin
    case (codeword)
      3'd0: modifier_a = 8'd2;
      3'd1: modifier_a = 8'd5;
      3'd2: modifier_a = 8'd9;
      3'd3: modifier_a = 8'd13;
      3'd4: modifier_a = 8'd18;
      3'd5: modifier_a = 8'd24;
      3'd6: modifier_a = 8'd33;
      default: modifier_a = 8'd47;
    endcase
  end

  always_comb begin
    case (codeword)
      3'd0: modifier_b = 8'd8;
      3'd1: modifier_b = 8'd17;
      3'd2: modifier_b = 8'd29;
      3'd3: modifier_b = 8'd42;
      3'd4: modifier_b = 8'd60;
      3'd5: modifier_b = 8'd80;
      3'd6: modifier_b = 8'd106;
      default: modifier_b = 8'd183;
    endcase
  end

  for (genvar ch = 0; ch < 3; ch++) begin : g_channel
    logic [7:0] field;
    logic [3:0] nibble;
    logic [4:0] delta;
    logic [4:0] base_5bit;
    logic [7:0] base;
    logic [8:0] plus_a;
    logic [8:0] plus_b;
    logic [8:0] minus_a;
    logic [8:0] minus_b;
    logic [7:0] low;
    logic [7:0] high;
    logic [13:0] weighted_low;
    logic [13:0] weighted_high;

    // ETC2 base colour
    assign field = endpoints[47-8*ch -: 8];
    assign nibble = sub_block ? field[3:0] : field[7:4];
    assign delta = {{2{field[2]}}, field[2:0]};
    assign base_5bit = sub_block ? field[7:3] + delta : field[7:3];
    assign base = differential ? {base_5bit, base_5bit[4:2]} : {nibble, nibble};

    // clamped ETC2 colours
    assign plus_a = {1'b0, base} + {1'b0, modifier_a};
    assign plus_b = {1'b0, base} + {1'b0, modifier_b};
    assign minus_a = {1'b0, base} - {1'b0, modifier_a};
    assign minus_b = {1'b0, base} - {1'b0, modifier_b};
    assign etc2_palette[8*ch +: 8] = plus_a[8] ? 8'd255 : plus_a[7:0];
    assign etc2_palette[24+8*ch +: 8] = plus_b[8] ? 8'd255 : plus_b[7:0];
    assign etc2_palette[48+8*ch +: 8] = minus_a[8] ? 8'd0 : minus_a[7:0];
    assign etc2_palette[72+8*ch +: 8] = minus_b[8] ? 8'd0 : minus_b[7:0];

    // interpolated ASTC colours
    assign low = endpoints[47-16*ch -: 8];
    assign high = endpoints[39-16*ch -: 8];
    assign weighted_low = 14'd43 * {6'd0, low} + 14'd21 * {6'd0, high};
    assign weighted_high = 14'd21 * {6'd0, low} + 14'd43 * {6'd0, high};
    assign astc_palette[8*ch +: 8] = low;
    assign astc_palette[24+8*ch +: 8] = 8'((22'd257 * {8'd0, weighted_low} + 22'd32) >> 14);
    assign astc_palette[48+8*ch +: 8] = 8'((22'd257 * {8'd0, weighted_high} + 22'd32) >> 14);
    assign astc_palette[72+8*ch +: 8] = high;
  end

  assign palette = codec ? astc_palette : etc2_palette;

endmodule

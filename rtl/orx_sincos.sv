// ----------------------------------------------------------------------
// orx_sincos.sv  Quarter-wave cosine and sine table
// ----------------------------------------------------------------------
module orx_sincos (
  input  logic [8:0]         angle,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // floor(32767 cos(2 pi k / 512) + 0.5), k = 0..127
  function automatic logic [14:0] quarter_wave(input logic [6:0] index);
    case (index)
      7'd0: quarter_wave = 15'd32767;
      7'd1: quarter_wave = 15'd32765;
      7'd2: quarter_wave = 15'd32757;
      7'd3: quarter_wave = 15'd32745;
      7'd4: quarter_wave = 15'd32728;
      7'd5: quarter_wave = 15'd32705;
      7'd6: quarter_wave = 15'd32678;
      7'd7: quarter_wave = 15'd32646;
      7'd8: quarter_wave = 15'd32609;
      7'd9: quarter_wave = 15'd32567;
      7'd10: quarter_wave = 15'd32521;
      7'd11: quarter_wave = 15'd32469;
      7'd12: quarter_wave = 15'd32412;
      7'd13: quarter_wave = 15'd32351;
      7'd14: quarter_wave = 15'd32285;
      7'd15: quarter_wave = 15'd32213;
      7'd16: quarter_wave = 15'd32137;
      7'd17: quarter_wave = 15'd32057;
      7'd18: quarter_wave = 15'd31971;
      7'd19: quarter_wave = 15'd31880;
      7'd20: quarter_wave = 15'd31785;
      7'd21: quarter_wave = 15'd31685;
      7'd22: quarter_wave = 15'd31580;
      7'd23: quarter_wave = 15'd31470;
      7'd24: quarter_wave = 15'd31356;
      7'd25: quarter_wave = 15'd31237;
      7'd26: quarter_wave = 15'd31113;
      7'd27: quarter_wave = 15'd30985;
      7'd28: quarter_wave = 15'd30852;
      7'd29: quarter_wave = 15'd30714;
      7'd30: quarter_wave = 15'd30571;
      7'd31: quarter_wave = 15'd30424;
      7'd32: quarter_wave = 15'd30273;
      7'd33: quarter_wave = 15'd30117;
      7'd34: quarter_wave = 15'd29956;
      7'd35: quarter_wave = 15'd29791;
      7'd36: quarter_wave = 15'd29621;
      7'd37: quarter_wave = 15'd29447;
      7'd38: quarter_wave = 15'd29268;
      7'd39: quarter_wave = 15'd29085;
      7'd40: quarter_wave = 15'd28898;
      7'd41: quarter_wave = 15'd28706;
      7'd42: quarter_wave = 15'd28510;
      7'd43: quarter_wave = 15'd28310;
      7'd44: quarter_wave = 15'd28105;
      7'd45: quarter_wave = 15'd27896;
      7'd46: quarter_wave = 15'd27683;
      7'd47: quarter_wave = 15'd27466;
      7'd48: quarter_wave = 15'd27245;
      7'd49: quarter_wave = 15'd27019;
      7'd50: quarter_wave = 15'd26790;
      7'd51: quarter_wave = 15'd26556;
      7'd52: quarter_wave = 15'd26319;
      7'd53: quarter_wave = 15'd26077;
      7'd54: quarter_wave = 15'd25832;
      7'd55: quarter_wave = 15'd25582;
      7'd56: quarter_wave = 15'd25329;
      7'd57: quarter_wave = 15'd25072;
      7'd58: quarter_wave = 15'd24811;
      7'd59: quarter_wave = 15'd24547;
      7'd60: quarter_wave = 15'd24279;
      7'd61: quarter_wave = 15'd24007;
      7'd62: quarter_wave = 15'd23731;
      7'd63: quarter_wave = 15'd23452;
      7'd64: quarter_wave = 15'd23170;
      7'd65: quarter_wave = 15'd22884;
      7'd66: quarter_wave = 15'd22594;
      7'd67: quarter_wave = 15'd22301;
      7'd68: quarter_wave = 15'd22005;
      7'd69: quarter_wave = 15'd21705;
      7'd70: quarter_wave = 15'd21403;
      7'd71: quarter_wave = 15'd21096;
      7'd72: quarter_wave = 15'd20787;
      7'd73: quarter_wave = 15'd20475;
      7'd74: quarter_wave = 15'd20159;
      7'd75: quarter_wave = 15'd19841;
      7'd76: quarter_wave = 15'd19519;
      7'd77: quarter_wave = 15'd19195;
      7'd78: quarter_wave = 15'd18868;
      7'd79: quarter_wave = 15'd18537;
      7'd80: quarter_wave = 15'd18204;
      7'd81: quarter_wave = 15'd17869;
      7'd82: quarter_wave = 15'd17530;
      7'd83: quarter_wave = 15'd17189;
      7'd84: quarter_wave = 15'd16846;
      7'd85: quarter_wave = 15'd16499;
      7'd86: quarter_wave = 15'd16151;
      7'd87: quarter_wave = 15'd15800;
      7'd88: quarter_wave = 15'd15446;
      7'd89: quarter_wave = 15'd15090;
      7'd90: quarter_wave = 15'd14732;
      7'd91: quarter_wave = 15'd14372;
      7'd92: quarter_wave = 15'd14010;
      7'd93: quarter_wave = 15'd13645;
      7'd94: quarter_wave = 15'd13279;
      7'd95: quarter_wave = 15'd12910;
      7'd96: quarter_wave = 15'd12539;
      7'd97: quarter_wave = 15'd12167;
      7'd98: quarter_wave = 15'd11793;
      7'd99: quarter_wave = 15'd11417;
      7'd100: quarter_wave = 15'd11039;
      7'd101: quarter_wave = 15'd10659;
      7'd102: quarter_wave = 15'd10278;
      7'd103: quarter_wave = 15'd9896;
      7'd104: quarter_wave = 15'd9512;
      7'd105: quarter_wave = 15'd9126;
      7'd106: quarter_wave = 15'd8739;
      7'd107: quarter_wave = 15'd8351;
      7'd108: quarter_wave = 15'd7962;
      7'd109: quarter_wave = 15'd7571;
      7'd110: quarter_wave = 15'd7179;
      7'd111: quarter_wave = 15'd6786;
      7'd112: quarter_wave = 15'd6393;
      7'd113: quarter_wave = 15'd5998;
      7'd114: quarter_wave = 15'd5602;
      7'd115: quarter_wave = 15'd5205;
      7'd116: quarter_wave = 15'd4808;
      7'd117: quarter_wave = 15'd4410;
      7'd118: quarter_wave = 15'd4011;
      7'd119: quarter_wave = 15'd3612;
      7'd120: quarter_wave = 15'd3212;
      7'd121: quarter_wave = 15'd2811;
      7'd122: quarter_wave = 15'd2410;
      7'd123: quarter_wave = 15'd2009;
      7'd124: quarter_wave = 15'd1608;
      7'd125: quarter_wave = 15'd1206;
      7'd126: quarter_wave = 15'd804;
      7'd127: quarter_wave = 15'd402;
    endcase
  endfunction

  // Quadrant folding, index 128 gives 0
  function automatic logic signed [15:0] cosine_of(input logic [8:0] p);
    logic [7:0]  index;
    logic [15:0] magnitude;
    index = p[7] ? 8'd128 - {1'b0, p[6:0]} : {1'b0, p[6:0]};
    magnitude = index[7] ? 16'd0 : {1'b0, quarter_wave(index[6:0])};
    cosine_of = (p[8] ^ p[7]) ? -magnitude : magnitude;
  endfunction

  assign cosine = cosine_of(angle);
  assign sine = cosine_of(angle + 9'd384);

endmodule

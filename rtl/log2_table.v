// log2 interpolation table

module log2_table (
  input  wire [6:0]  index,
  output reg  [12:0] value
);

  // round(log2(1 + j / 64) * 4096), j = 0 to 64
  always @(*) begin
    case (index)
      7'd0: value = 13'd0;
      7'd1: value = 13'd92;
      7'd2: value = 13'd182;
      7'd3: value = 13'd271;
      7'd4: value = 13'd358;
      7'd5: value = 13'd445;
      7'd6: value = 13'd530;
      7'd7: value = 13'd613;
      7'd8: value = 13'd696;
      7'd9: value = 13'd778;
      7'd10: value = 13'd858;
      7'd11: value = 13'd937;
      7'd12: value = 13'd1016;
      7'd13: value = 13'd1093;
      7'd14: value = 13'd1169;
      7'd15: value = 13'd1244;
      7'd16: value = 13'd1319;
      7'd17: value = 13'd1392;
      7'd18: value = 13'd1465;
      7'd19: value = 13'd1536;
      7'd20: value = 13'd1607;
      7'd21: value = 13'd1677;
      7'd22: value = 13'd1746;
      7'd23: value = 13'd1814;
      7'd24: value = 13'd1882;
      7'd25: value = 13'd1949;
      7'd26: value = 13'd2015;
      7'd27: value = 13'd2080;
      7'd28: value = 13'd2145;
      7'd29: value = 13'd2208;
      7'd30: value = 13'd2272;
      7'd31: value = 13'd2334;
      7'd32: value = 13'd2396;
      7'd33: value = 13'd2457;
      7'd34: value = 13'd2518;
      7'd35: value = 13'd2578;
      7'd36: value = 13'd2637;
      7'd37: value = 13'd2696;
      7'd38: value = 13'd2754;
      7'd39: value = 13'd2812;
      7'd40: value = 13'd2869;
      7'd41: value = 13'd2926;
      7'd42: value = 13'd2982;
      7'd43: value = 13'd3037;
      7'd44: value = 13'd3092;
      7'd45: value = 13'd3146;
      7'd46: value = 13'd3200;
      7'd47: value = 13'd3254;
      7'd48: value = 13'd3307;
      7'd49: value = 13'd3359;
      7'd50: value = 13'd3412;
      7'd51: value = 13'd3463;
      7'd52: value = 13'd3514;
      7'd53: value = 13'd3565;
      7'd54: value = 13'd3615;
      7'd55: value = 13'd3665;
      7'd56: value = 13'd3715;
      7'd57: value = 13'd3764;
      7'd58: value = 13'd3812;
      7'd59: value = 13'd3861;
      7'd60: value = 13'd3908;
      7'd61: value = 13'd3956;
      7'd62: value = 13'd4003;
      7'd63: value = 13'd4050;
      // entry 64, the only index above 63 that is looked up
      default: value = 13'd4096;
    endcase
  end

endmodule

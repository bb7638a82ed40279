// Start of a symbol in the radio frame before the lead is taken off: the start of its subframe and
// the symbol's offset in it, in clk_rf cycles. PMCH subframes use the extended prefix after their
// control region. Release scheduling and the merge's order decision both take the start from here.
module symbol_start (
  input  wire [3:0]  subframe,
  input  wire [3:0]  symbol,
  input  wire [25:0] timing,           // low bits of the context's timing word
  output reg  [20:0] subframe_start,
  output reg  [16:0] symbol_offset
);

  // Two control symbols are coded 2 and 3, one control symbol 0 and 1, so only bit 21 counts.
  wire [4:0] subframe_bit    = {1'b0, subframe};
  wire       pmch_subframe   = timing[subframe_bit] & timing[subframe_bit + 5'd10];
  wire       extended_symbol = pmch_subframe & (symbol <= 4'd11)
                             & ((symbol >= 4'd2) | ((symbol == 4'd1) & ~timing[21]));

  always @(*) begin
    case (subframe)
      4'd1:    subframe_start = 21'd122880;
      4'd2:    subframe_start = 21'd245760;
      4'd3:    subframe_start = 21'd368640;
      4'd4:    subframe_start = 21'd491520;
      4'd5:    subframe_start = 21'd614400;
      4'd6:    subframe_start = 21'd737280;
      4'd7:    subframe_start = 21'd860160;
      4'd8:    subframe_start = 21'd983040;
      4'd9:    subframe_start = 21'd1105920;
      default: subframe_start = 21'd0;
    endcase
  end

  // Normal prefix schedule, or the extended one after the control region of a PMCH subframe
  always @(*) begin
    if (extended_symbol) begin
      case (symbol)
        4'd1:    symbol_offset = 17'd10240;
        4'd2:    symbol_offset = 17'd20480;
        4'd3:    symbol_offset = 17'd30720;
        4'd4:    symbol_offset = 17'd40960;
        4'd5:    symbol_offset = 17'd51200;
        4'd6:    symbol_offset = 17'd61440;
        4'd7:    symbol_offset = 17'd71680;
        4'd8:    symbol_offset = 17'd81920;
        4'd9:    symbol_offset = 17'd92160;
        4'd10:   symbol_offset = 17'd102400;
        4'd11:   symbol_offset = 17'd112640;
        default: symbol_offset = 17'd0;
      endcase
    end else begin
      case (symbol)
        4'd1:    symbol_offset = 17'd8832;
        4'd2:    symbol_offset = 17'd17600;
        4'd3:    symbol_offset = 17'd26368;
        4'd4:    symbol_offset = 17'd35136;
        4'd5:    symbol_offset = 17'd43904;
        4'd6:    symbol_offset = 17'd52672;
        4'd7:    symbol_offset = 17'd61440;
        4'd8:    symbol_offset = 17'd70272;
        4'd9:    symbol_offset = 17'd79040;
        4'd10:   symbol_offset = 17'd87808;
        4'd11:   symbol_offset = 17'd96576;
        4'd12:   symbol_offset = 17'd105344;
        4'd13:   symbol_offset = 17'd114112;
        default: symbol_offset = 17'd0;
      endcase
    end
  end

endmodule

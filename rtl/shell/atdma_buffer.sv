//==============================================================================
// atdma_buffer.sv
// ATDMA sample store addressed by timestamp tick
//==============================================================================

module atdma_buffer (
  input  logic              clk_sample,
  input  logic              rst_sample,
  input  logic              atdma_valid,
  input  logic [31:0]       atdma_tick,
  input  logic [15:0][23:0] atdma_data,

  input  logic              clk_link,
  input  logic              rst_link,
  input  logic              rd_en,
  input  logic [31:0]       rd_tick,
  input  logic [3:0]        rd_channel,
  output logic [47:0]       rd_data,
  output logic [1:0]        rd_missing
);

  // The store keeps the last 64 ticks. Ticks of even and odd parity sit in
  // separate memories so one read returns a channel's sample pair. Each word
  // holds two channels. A tag per tick names the tick that last filled it.
  logic [47:0] even_ram [256];
  logic [47:0] odd_ram  [256];
  logic [26:0] even_tag [32];
  logic [26:0] odd_tag  [32];

  // Tags start invalid. Memory contents are not reset, so a tick that was
  // never written must not match.
  initial begin
    for (int i = 0; i < 32; i++) begin
      even_tag[i] = '0;
      odd_tag[i]  = '0;
    end
  end

  // ---- Sample side ---------------------------------------------------------------

  logic [31:0]       write_tick;
  logic [15:0][23:0] write_data;
  logic [3:0]        write_step;
  logic              writing;
  logic              data_write;
  logic              tag_write;
  logic [26:0]       tag_value;
  logic [7:0]        data_address;
  logic [47:0]       data_value;

  always_ff @(posedge clk_sample) begin
    if (atdma_valid) begin
      write_tick <= atdma_tick;
      write_data <= atdma_data;
    end
  end

  // A strobe first clears its tick's tag, writes eight channel pairs and then
  // sets the tag, so a sequence cut by a reset leaves the tick missing. The
  // ten steps fit exactly between strobes.
  always_ff @(posedge clk_sample or posedge rst_sample) begin
    if (rst_sample) begin
      writing    <= 1'b0;
      write_step <= '0;
    end else if (atdma_valid) begin
      writing    <= 1'b1;
      write_step <= '0;
    end else if (writing) begin
      writing    <= write_step != 4'd9;
      write_step <= write_step + 1'b1;
    end
  end

  logic [2:0] pair;

  assign pair         = 3'(write_step - 4'd1);
  assign data_write   = writing && write_step != 4'd0 && write_step != 4'd9;
  assign data_address = {write_tick[5:1], pair};
  assign data_value   = {write_data[{pair, 1'b0}], write_data[{pair, 1'b1}]};
  assign tag_write    = writing && (write_step == 4'd0 || write_step == 4'd9);
  assign tag_value    = (write_step == 4'd0) ? 27'd0 : {1'b1, write_tick[31:6]};

  always_ff @(posedge clk_sample) begin
    if (data_write && !write_tick[0]) begin
      even_ram[data_address] <= data_value;
    end
    if (data_write && write_tick[0]) begin
      odd_ram[data_address] <= data_value;
    end
  end

  always_ff @(posedge clk_sample) begin
    if (tag_write && !write_tick[0]) begin
      even_tag[write_tick[5:1]] <= tag_value;
    end
    if (tag_write && write_tick[0]) begin
      odd_tag[write_tick[5:1]] <= tag_value;
    end
  end

  // ---- Link side -----------------------------------------------------------------

  logic [47:0] even_word;
  logic [47:0] odd_word;
  logic [26:0] even_seen;
  logic [26:0] odd_seen;
  logic [25:0] read_upper;
  logic        read_lower;
  logic        read_valid;
  logic        unused_tick_bit;
  logic        even_hit;
  logic        odd_hit;
  logic [23:0] even_sample;
  logic [23:0] odd_sample;

  always_ff @(posedge clk_link) begin
    if (rd_en) begin
      even_word  <= even_ram[{rd_tick[5:1], rd_channel[3:1]}];
      odd_word   <= odd_ram[{rd_tick[5:1], rd_channel[3:1]}];
      even_seen  <= even_tag[rd_tick[5:1]];
      odd_seen   <= odd_tag[rd_tick[5:1]];
      read_upper <= rd_tick[31:6];
      read_lower <= rd_channel[0];
    end
  end

  always_ff @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_en;
    end
  end

  assign unused_tick_bit = rd_tick[0];

  assign even_hit    = even_seen == {1'b1, read_upper};
  assign odd_hit     = odd_seen == {1'b1, read_upper};
  assign even_sample = read_lower ? even_word[23:0] : even_word[47:24];
  assign odd_sample  = read_lower ? odd_word[23:0] : odd_word[47:24];

  always_ff @(posedge clk_link) begin
    if (read_valid) begin
      rd_data    <= {even_hit ? even_sample : 24'd0, odd_hit ? odd_sample : 24'd0};
      rd_missing <= {!even_hit, !odd_hit};
    end
  end

endmodule

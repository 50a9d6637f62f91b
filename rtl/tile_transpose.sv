// Value transpose buffer

module tile_transpose (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [31:0]  beat_row,
  input  logic [6:0]   beat_index,
  input  logic         beat_buffer,
  input  logic [255:0] beat_data,
  output logic         write_valid,
  output logic         write_buffer,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,
  output logic         write_last
);

  // Beat index bit 0 is the half, bits 3:1 the key within a bank of eight and bit 4 the bank. The
  // row strobe is the same index decoded one-hot.
  logic beat_bank;
  logic beat_closes_bank;

  assign beat_bank = beat_index[4];
  assign beat_closes_bank = beat_valid && (beat_index[3:0] == 4'd15);

  // hold which banks are full and where they drain to
  logic [1:0] bank_full;
  logic [1:0][2:0] bank_group;
  logic [1:0] bank_buffer;

  // track the drain
  logic draining;
  logic drain_bank;
  logic [4:0] drain_pair;

  logic start_drain;
  logic start_bank;

  always_comb begin
    start_drain = 1'b0;
    start_bank = 1'b0;
    if (!draining || drain_pair == 5'd31) begin
      if (bank_full[0] && !(draining && drain_bank == 1'b0)) begin
        start_drain = 1'b1;
        start_bank = 1'b0;
      end else if (bank_full[1] && !(draining && drain_bank == 1'b1)) begin
        start_drain = 1'b1;
        start_bank = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= '0;
      draining <= 1'b0;
      drain_bank <= 1'b0;
      drain_pair <= '0;
    end else begin
      // release the bank after its last pair
      if (draining && drain_pair == 5'd31) begin
        bank_full[drain_bank] <= 1'b0;
      end

      // mark a bank full after its sixteenth beat
      if (beat_closes_bank) begin
        bank_full[beat_bank] <= 1'b1;
      end

      // step the drain
      if (start_drain) begin
        draining <= 1'b1;
        drain_bank <= start_bank;
        drain_pair <= '0;
      end else if (draining) begin
        if (drain_pair == 5'd31) begin
          draining <= 1'b0;
        end
        drain_pair <= drain_pair + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_closes_bank) begin
      bank_group[beat_bank] <= beat_index[6:4];
      bank_buffer[beat_bank] <= beat_buffer;
    end
  end

  // Each bank holds eight keys of 64 channels. A drain shifts the bank down by one channel pair per
  // cycle, so the word always comes from channels 0 and 1 and no wide read multiplexer is needed.
  logic [1:0][7:0][63:0][7:0] bank;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      for (int key = 0; key < 8; key++) begin
        for (int half = 0; half < 2; half++) begin
          if (beat_row[16 * index + 2 * key + half]) begin
            for (int channel = 0; channel < 32; channel++) begin
              bank[index][key][32 * half + channel] <= beat_data[8 * channel +: 8];
            end
          end else if (draining && drain_bank == 1'(index)) begin
            for (int channel = 32 * half; channel < 32 * half + 32; channel++) begin
              if (channel < 62) begin
                bank[index][key][channel] <= bank[index][key][channel + 2];
              end
            end
          end
        end
      end
    end
  end

  // form the word of eight keys by two channels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= draining;
    end
  end

  always_ff @(posedge clk) begin
    write_buffer <= bank_buffer[drain_bank];
    write_addr <= {bank_group[drain_bank], drain_pair};
    write_last <= draining && (drain_pair == 5'd31) && (bank_group[drain_bank] == 3'd7);
    for (int key = 0; key < 8; key++) begin
      write_data[8 * key +: 8] <= bank[drain_bank][key][0];
      write_data[64 + 8 * key +: 8] <= bank[drain_bank][key][1];
    end
  end

endmodule

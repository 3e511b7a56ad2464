// Window buffer over the record banks and tap extraction for the four lanes.
module sinc_window #(
  parameter int TAPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            bank_read,
  input  logic [511:0]          bank_read_data,
  input  logic [1:0]            fill_write,
  input  logic [3:0]            fill_bank,
  input  logic [31:0]           fill_word,
  input  logic                  extract_valid,
  input  logic [3:0]            extract_offset,
  input  logic [5:0]            extract_spread,
  input  logic                  extract_low_slot,
  input  logic [1:0]            extract_use,
  input  logic [31:0]           extract_word,
  output logic [4*TAPS*8-1:0]   lane_taps
);

  // A group enters the core-side stage eight cycles after its own reads, so a
  // slot may be at most four cycles older than a slot loaded by those reads.
  localparam int AGE_LIMIT = 12;
  localparam int NEWEST_AGE = 8;
  localparam logic [2:0] MAX_SLOT_AGE = 3'(AGE_LIMIT - NEWEST_AGE);

  // SRAM OUTPUT REGISTERS
  logic [3:0]   read_done;
  logic [127:0] bank_word [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 4'b0000;
    end else begin
      read_done <= bank_read;
    end
  end

  // Data is taken only after a cycle that read, because the macro output is
  // undefined after a cycle with ce low.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_done[bank]) begin
        bank_word[bank] <= bank_read_data[128*bank +: 128];
      end
    end
  end

  // FILL CONTROL
  logic [1:0]  fill_write_stage2;
  logic [1:0]  fill_write_stage3;
  logic [3:0]  fill_bank_stage2;
  logic [3:0]  fill_bank_stage3;
  logic [31:0] fill_word_stage2;
  logic [31:0] fill_word_stage3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write_stage2 <= 2'b00;
      fill_write_stage3 <= 2'b00;
    end else begin
      fill_write_stage2 <= fill_write;
      fill_write_stage3 <= fill_write_stage2;
    end
  end

  always_ff @(posedge clk) begin
    fill_bank_stage2 <= fill_bank;
    fill_bank_stage3 <= fill_bank_stage2;
    fill_word_stage2 <= fill_word;
    fill_word_stage3 <= fill_word_stage2;
  end

  // WINDOW SLOTS
  // Slot p holds the latest read of a word whose index has parity p.
  logic [127:0] slot_data [2];
  logic [15:0]  slot_word [2];
  logic [2:0]   slot_age [2];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (fill_write_stage3[slot]) begin
        slot_data[slot] <= bank_word[fill_bank_stage3[2*slot +: 2]];
        slot_word[slot] <= fill_word_stage3[16*slot +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (!rst_n) begin
        slot_age[slot] <= 3'd7;
      end else if (fill_write_stage3[slot]) begin
        slot_age[slot] <= 3'd0;
      end else if (slot_age[slot] != 3'd7) begin
        slot_age[slot] <= slot_age[slot] + 3'd1;
      end
    end
  end

  // EXTRACTION CONTROL
  logic        extract_valid_stage [2:4];
  logic [3:0]  extract_offset_stage [2:3];
  logic [5:0]  extract_spread_stage [2:3];
  logic        extract_low_slot_stage [2:4];
  logic [1:0]  extract_use_stage [2:4];
  logic [31:0] extract_word_stage [2:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 2; stage <= 4; stage++) begin
        extract_valid_stage[stage] <= 1'b0;
      end
    end else begin
      extract_valid_stage[2] <= extract_valid;
      extract_valid_stage[3] <= extract_valid_stage[2];
      extract_valid_stage[4] <= extract_valid_stage[3];
    end
  end

  always_ff @(posedge clk) begin
    extract_offset_stage[2] <= extract_offset;
    extract_spread_stage[2] <= extract_spread;
    extract_low_slot_stage[2] <= extract_low_slot;
    extract_use_stage[2] <= extract_use;
    extract_word_stage[2] <= extract_word;
    extract_offset_stage[3] <= extract_offset_stage[2];
    extract_spread_stage[3] <= extract_spread_stage[2];
    for (int stage = 3; stage <= 4; stage++) begin
      extract_low_slot_stage[stage] <= extract_low_slot_stage[stage-1];
      extract_use_stage[stage] <= extract_use_stage[stage-1];
      extract_word_stage[stage] <= extract_word_stage[stage-1];
    end
  end

  // The selects of cycle 4 are registered one-hot, because each of them fans
  // out to every byte of the window and a binary select would need a deep
  // buffer tree in front of the multiplexers.
  logic [3:0]  word_select;                   // low from slot 0 and 1, high from slot 0 and 1
  logic [15:0] offset_select;
  logic [2:0]  spread_select [1:3];

  always_ff @(posedge clk) begin
    word_select[0] <= extract_use_stage[3][0] && !extract_low_slot_stage[3];
    word_select[1] <= extract_use_stage[3][0] && extract_low_slot_stage[3];
    word_select[2] <= extract_use_stage[3][1] && extract_low_slot_stage[3];
    word_select[3] <= extract_use_stage[3][1] && !extract_low_slot_stage[3];
    for (int offset = 0; offset < 16; offset++) begin
      offset_select[offset] <= extract_offset_stage[3] == 4'(offset);
    end
    for (int lane = 1; lane < 4; lane++) begin
      for (int spread = 0; spread < 3; spread++) begin
        spread_select[lane][spread] <= extract_spread_stage[3][2*lane-2 +: 2] == 2'(spread);
      end
    end
  end

  // TAP EXTRACTION
  // Words outside the record are read as zero.
  logic [255:0] window;

  assign window[127:0] = ({128{word_select[0]}} & slot_data[0]) | ({128{word_select[1]}} & slot_data[1]);
  assign window[255:128] = ({128{word_select[2]}} & slot_data[0]) | ({128{word_select[3]}} & slot_data[1]);

  // One shift by the lowest tap's offset serves all lanes, and each lane then
  // moves up by at most two samples.
  logic [(TAPS+2)*8-1:0] aligned;

  always_comb begin
    aligned = '0;
    for (int offset = 0; offset < 16; offset++) begin
      aligned = aligned | ({(TAPS+2)*8{offset_select[offset]}} & window[8*offset +: (TAPS+2)*8]);
    end
  end

  always_comb begin
    lane_taps[TAPS*8-1:0] = aligned[TAPS*8-1:0];
    for (int lane = 1; lane < 4; lane++) begin
      lane_taps[TAPS*8*lane +: TAPS*8] = ({TAPS*8{spread_select[lane][0]}} & aligned[TAPS*8-1:0])
                                         | ({TAPS*8{spread_select[lane][1]}} & aligned[TAPS*8+7:8])
                                         | ({TAPS*8{spread_select[lane][2]}} & aligned[TAPS*8+15:16]);
    end
  end

  // TAP AGE
  logic low_slot;

  assign low_slot = extract_low_slot_stage[4];

  always_ff @(posedge clk) begin
    if (rst_n && extract_valid_stage[4]) begin
      if (extract_use_stage[4][0]) begin
        assert (slot_word[low_slot] == extract_word_stage[4][15:0] && slot_age[low_slot] <= MAX_SLOT_AGE)
          else $error("window: word %0d used with slot word %0d, age %0d", extract_word_stage[4][15:0], slot_word[low_slot], slot_age[low_slot]);
      end
      if (extract_use_stage[4][1]) begin
        assert (slot_word[~low_slot] == extract_word_stage[4][31:16] && slot_age[~low_slot] <= MAX_SLOT_AGE)
          else $error("window: word %0d used with slot word %0d, age %0d", extract_word_stage[4][31:16], slot_word[~low_slot], slot_age[~low_slot]);
      end
    end
  end

endmodule

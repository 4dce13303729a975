// ============================================================================
// gtd_row_store.sv
// One lane's line buffers on single-port banks that take turns by row
// ============================================================================

// Previous golden: two banks that alternate by golden row. In a slot with a
// golden row one bank is written with it and the other is read.
//
// Aligned rows: three banks that rotate by row slot. The writer bank (W)
// takes the aligner output, row y+1; the centre bank (C) is read for window
// row y and the above bank (A) for row y-1. At the next slot start the roles
// move on: W becomes C, C becomes A and A becomes W. No row is copied.
//
// A row's last writes land in the first edges of the next slot, in the bank
// that the next slot reads first. The first words of every row are therefore
// also held in registers, and those words are always taken from them: word 0
// of each previous-golden bank's row, words 0 and 1 of the aligned row. The
// banks are never read for them.
//
// The module keeps its borders in synthesis, so that the bank-select
// multiplexers stay with the banks and only the selected words leave.
(* keep_hierarchy *)
module gtd_row_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            beat_valid,
  input  logic            beat_gold,
  input  logic [7:0]      beat_col,

  input  logic            gold_valid_e1,
  input  logic [7:0]      col_e1,
  input  logic [2:0][9:0] gold_e1,
  output logic [2:0][9:0] prev_e2,

  input  logic            valid_e4,
  input  logic [7:0]      col_e4,
  input  logic            valid_e6,
  input  logic [7:0]      col_e6,
  input  logic [2:0][9:0] aligned_e6,
  output logic [2:0][9:0] centre_e6,
  output logic [2:0][9:0] above_e6
);

  // --------------------------------------------------------------------------
  // Slot starts
  // --------------------------------------------------------------------------

  // A slot starts with a beat of column 0. A second column-0 beat in the
  // very next cycle, which only a stream error gives, continues the aligned
  // rows' slot. Were it to turn them, the next row's first above-bank read
  // would meet the last write of the row before the one-beat row.
  logic       slot_start;
  logic       rotate;
  logic       start_e1;

  assign slot_start = beat_valid && (beat_col == 8'd0);
  assign rotate     = slot_start && !start_e1;

  // --------------------------------------------------------------------------
  // Previous golden: pointers
  // --------------------------------------------------------------------------

  // golden_read is the bank that the slot reads: the one holding the latest
  // golden row. The slot's own golden row goes to the other bank.
  logic       golden_read;
  logic       golden_next;
  logic       slot_gold;
  logic       golden_first_e1;
  logic       golden_first_e2;
  logic       golden_bank_e1;
  logic       golden_bank_e2;

  assign golden_next = slot_start ? (golden_read ^ slot_gold) : golden_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_e1        <= 1'b0;
      golden_read     <= 1'b0;
      slot_gold       <= 1'b0;
      golden_first_e1 <= 1'b0;
      golden_first_e2 <= 1'b0;
      golden_bank_e1  <= 1'b0;
      golden_bank_e2  <= 1'b0;
    end else begin
      start_e1        <= slot_start;
      golden_first_e1 <= slot_start;
      golden_first_e2 <= golden_first_e1;
      golden_bank_e1  <= golden_next;
      golden_bank_e2  <= golden_bank_e1;
      golden_read     <= golden_next;
      if (slot_start) begin
        slot_gold <= beat_gold;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Previous golden: banks
  // --------------------------------------------------------------------------

  // Read at edge 1 with the column of the input registers, written at edge 2
  // from the transport registers.
  logic [1:0]            golden_rd;
  logic [1:0]            golden_wr;
  logic [1:0][7:0]       golden_addr;
  logic [1:0][2:0][9:0]  golden_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_golden
    assign golden_rd[bank]   = beat_valid && (beat_col != 8'd0) && (golden_read == bank[0]);
    assign golden_wr[bank]   = gold_valid_e1 && (golden_read != bank[0]);
    assign golden_addr[bank] = golden_wr[bank] ? col_e1 : beat_col;

    gtd_sram_1p_256x32 u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .wr_en     (golden_wr[bank]),
      .rd_en     (golden_rd[bank]),
      .addr      (golden_addr[bank]),
      .wr_data   (gold_e1),
      .rd_data_q (golden_q[bank])
    );
  end

  // Word 0 of each bank's row loads with its write at edge 2. The slot reads
  // word 0 from the other bank's register at that edge.
  logic [1:0]           golden_first_load;
  logic [1:0][2:0][9:0] golden_first;

  for (genvar bank = 0; bank < 2; bank++) begin : g_golden_first
    assign golden_first_load[bank] = golden_wr[bank] && (col_e1 == 8'd0);

    gtd_word_register u_golden_first (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (golden_first_load[bank]),
      .d       (gold_e1),
      .q       (golden_first[bank])
    );
  end

  assign prev_e2 = golden_first_e2 ? golden_first[golden_bank_e2] : golden_q[golden_bank_e2];

  // --------------------------------------------------------------------------
  // Aligned rows: rotation
  // --------------------------------------------------------------------------

  // The rotation of a slot travels with its beats, since the reads of one
  // slot and the writes of the one before overlap at a row turn.
  (* keep *) logic [1:0] rotation_e1;
  (* keep *) logic [1:0] rotation_e2;
  (* keep *) logic [1:0] rotation_e3;
  (* keep *) logic [1:0] rotation_e4;
  (* keep *) logic [1:0] rotation_e5;
  (* keep *) logic [1:0] rotation_e6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_e1 <= 2'd0;
      rotation_e2 <= 2'd0;
      rotation_e3 <= 2'd0;
      rotation_e4 <= 2'd0;
      rotation_e5 <= 2'd0;
      rotation_e6 <= 2'd0;
    end else begin
      if (rotate) begin
        rotation_e1 <= (rotation_e1 == 2'd2) ? 2'd0 : rotation_e1 + 2'd1;
      end
      rotation_e2 <= rotation_e1;
      rotation_e3 <= rotation_e2;
      rotation_e4 <= rotation_e3;
      rotation_e5 <= rotation_e4;
      rotation_e6 <= rotation_e5;
    end
  end

  // Bank roles under rotation r: writer r, above r+1 and centre r+2 (mod 3).
  function automatic logic [2:0] writer(input logic [1:0] r);
    return 3'b001 << r;
  endfunction

  function automatic logic [2:0] above(input logic [1:0] r);
    logic [2:0] w;
    w = 3'b001 << r;
    return {w[1:0], w[2]};
  endfunction

  function automatic logic [2:0] centre(input logic [1:0] r);
    logic [2:0] w;
    w = 3'b001 << r;
    return {w[0], w[2:1]};
  endfunction

  // --------------------------------------------------------------------------
  // Aligned rows: banks
  // --------------------------------------------------------------------------

  // Read at edge 5 for the centre and above rows, written at edge 7 with the
  // aligner output.
  logic                  centre_read;
  logic [2:0]            row_rd;
  logic [2:0]            row_wr;
  logic [2:0][7:0]       row_addr;
  logic [2:0][2:0][9:0]  row_q;

  assign centre_read = valid_e4 && (col_e4[7:1] != 7'd0);

  for (genvar bank = 0; bank < 3; bank++) begin : g_row
    assign row_rd[bank]   = (centre_read && centre(rotation_e4)[bank])
                          || (valid_e4 && above(rotation_e4)[bank]);
    assign row_wr[bank]   = valid_e6 && writer(rotation_e6)[bank];
    assign row_addr[bank] = row_wr[bank] ? col_e6 : col_e4;

    gtd_sram_1p_256x32 u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .wr_en     (row_wr[bank]),
      .rd_en     (row_rd[bank]),
      .addr      (row_addr[bank]),
      .wr_data   (aligned_e6),
      .rd_data_q (row_q[bank])
    );
  end

  // Words 0 and 1 of the row last written load at their own write edge; the
  // centre word of the same beat is taken at that edge from the old value.
  logic [1:0]            row_first_load;
  logic [1:0][2:0][9:0]  row_first;

  for (genvar word = 0; word < 2; word++) begin : g_row_first
    assign row_first_load[word] = valid_e6 && (col_e6 == 8'(word));

    gtd_word_register u_row_first (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (row_first_load[word]),
      .d       (aligned_e6),
      .q       (row_first[word])
    );
  end

  // Bank-select multiplexers after the read-data registers
  logic [2:0] centre_bank_e6;
  logic [2:0] above_bank_e6;

  assign centre_bank_e6 = centre(rotation_e6);
  assign above_bank_e6  = above(rotation_e6);

  always_comb begin
    centre_e6 = row_first[col_e6[0]];
    above_e6  = '0;
    for (int bank = 0; bank < 3; bank++) begin
      if (col_e6[7:1] != 7'd0 && centre_bank_e6[bank]) begin
        centre_e6 = row_q[bank];
      end
      if (above_bank_e6[bank]) begin
        above_e6 = row_q[bank];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access checks
  // --------------------------------------------------------------------------

  // Each check is judged one edge after it starts, so the state sampled at the
  // first edge after power-up, before the reset has reached the flops, is
  // never judged.

  // A bank does one access per edge, with one exception. A beat of column 2
  // or more right after a column-0 beat, which only a stream error gives,
  // reads the centre bank at the edge of the last write of the slot before.
  // The macro makes that a write-through, and the word read reaches no
  // enabled output.
  bank_read_or_write: assert property (
    @(posedge clk) disable iff (!rst_n)
    1'b1 |=> !(|(golden_rd & golden_wr))
             && (!(|(row_rd & row_wr))
                 || (valid_e4 && col_e4 >= 8'd2 && $past(valid_e4) && $past(col_e4) == 8'd0
                     && (row_rd & row_wr) == centre(rotation_e4)))
  );

  // Every access of the two-port schedule is made: the previous-golden read
  // of each beat and write of each golden beat, the aligned-row write and the
  // centre and above reads of each beat at edge 4. Words that the first-word
  // registers give are loaded there at their write instead.
  golden_read_made: assert property (
    @(posedge clk) disable iff (!rst_n)
    1'b1 |=> !beat_valid || (beat_col == 8'd0)
             || ($countones(golden_rd) == 1 && golden_addr[golden_read] == beat_col)
  );

  golden_write_made: assert property (
    @(posedge clk) disable iff (!rst_n)
    1'b1 |=> !gold_valid_e1 || ($countones(golden_wr) == 1 && golden_addr[!golden_read] == col_e1)
  );

  golden_first_made: assert property (
    @(posedge clk) disable iff (!rst_n)
    1'b1 |=> golden_first_load == (golden_wr & {2{gold_valid_e1 && col_e1 == 8'd0}})
  );

  // A bank that is also written takes the write column, as the write-through
  // that bank_read_or_write judges.
  row_reads_made: assert property (
    @(posedge clk) disable iff (!rst_n)
    1'b1 |=> !valid_e4 || ($countones(row_rd) == ((col_e4 < 8'd2) ? 1 : 2)
                            && (!row_rd[0] || row_wr[0] || row_addr[0] == col_e4)
                            && (!row_rd[1] || row_wr[1] || row_addr[1] == col_e4)
                            && (!row_rd[2] || row_wr[2] || row_addr[2] == col_e4))
  );

  row_write_made: assert property (
    @(posedge clk) disable iff (!rst_n)
    1'b1 |=> !valid_e6 || ($countones(row_wr) == 1
                            && (!row_wr[0] || row_addr[0] == col_e6)
                            && (!row_wr[1] || row_addr[1] == col_e6)
                            && (!row_wr[2] || row_addr[2] == col_e6))
  );

  row_first_made: assert property (
    @(posedge clk) disable iff (!rst_n)
    1'b1 |=> row_first_load == {valid_e6 && col_e6 == 8'd1, valid_e6 && col_e6 == 8'd0}
  );

  // A bank read belongs to a beat captured at the input registers, with the
  // same column: at once for the previous golden, four edges earlier for the
  // aligned rows. A read issued ahead of its beat would need a row start that
  // no register has seen yet.
  golden_read_follows_beat: assert property (
    @(posedge clk) disable iff (!rst_n)
    1'b1 |=> !(|golden_rd) || (beat_valid && golden_addr[golden_read] == beat_col)
  );

  row_read_follows_beat: assert property (
    @(posedge clk) disable iff (!rst_n)
    1'b1 |=> !(|row_rd) || ($past(beat_valid, 4) && col_e4 == $past(beat_col, 4))
  );

endmodule

// ===========================================================================
// l2c_bank_lookup.sv  Tag compare, tag check and victim choice
// ===========================================================================

module l2c_bank_lookup
  import l2c_pkg::*;
#(
  parameter int SLOT_BITS  = 64,
  parameter int CHECK_BITS = 7
) (
  input  logic                                      valid,
  input  logic                                      lost,
  input  logic [1:0]                                op,
  input  logic [TAG_BITS-1:0]                       tag,
  input  logic [2:0]                                plru_way,
  // Slot padding above the check bits is not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WAYS*SLOT_BITS-1:0]                 tag_row,
  // verilator lint_on UNUSEDSIGNAL
  output logic [WAYS*(TAG_BITS+2+CHECK_BITS)-1:0]   corrected_words,
  output logic [TAG_BITS+2+CHECK_BITS-1:0]          new_word,
  output logic                                      hit,
  output logic                                      replay,
  output logic                                      tag_error,
  output logic                                      tag_corrected,
  output logic                                      victim_dirty,
  output logic [TAG_BITS-1:0]                       victim_tag,
  output logic [2:0]                                way,
  output logic                                      read_line,
  output logic                                      error_beats,
  output logic                                      write_line,
  output logic [1:0]                                tag_write,
  output logic [WAYS-1:0]                           uncorrectable,
  output logic                                      plru_update
);

  // Tag word: tag, valid, dirty, then the check bits
  localparam int VALID_BIT = TAG_BITS;
  localparam int DIRTY_BIT = TAG_BITS + 1;
  localparam int DATA_BITS = TAG_BITS + 2;
  localparam int CODE_BITS = DATA_BITS + CHECK_BITS;

  logic [WAYS-1:0]     single_error;
  logic [WAYS-1:0]     double_error;
  logic [WAYS-1:0]     way_valid;
  logic [WAYS-1:0]     way_dirty;
  logic [WAYS-1:0]     match;
  logic [TAG_BITS-1:0] stored_tag [WAYS];

  logic       is_read;
  logic       is_write;
  logic       is_allocate;
  logic       usable;
  logic       any_single;
  logic       any_double;
  logic       any_match;
  logic       any_invalid;
  logic       read_ok;
  logic       proceed;
  logic [2:0] hit_way;
  logic [2:0] invalid_way;
  logic [2:0] victim_way;
  logic       plru_dirty;

  // Per-way check and compare
  for (genvar index = 0; index < WAYS; index++) begin : gen_way
    logic [CODE_BITS-1:0] word;

    assign word              = tag_row[index*SLOT_BITS +: CODE_BITS];
    assign stored_tag[index] = word[TAG_BITS-1:0];

    l2c_secded_decode #(
      .DATA_BITS  (DATA_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_decode (
      .data            (word[DATA_BITS-1:0]),
      .check           (word[CODE_BITS-1:DATA_BITS]),
      .corrected_data  (corrected_words[index*CODE_BITS +: DATA_BITS]),
      .corrected_check (corrected_words[index*CODE_BITS+DATA_BITS +: CHECK_BITS]),
      .single_error    (single_error[index]),
      .double_error    (double_error[index])
    );

    // A way with a double error counts as invalid
    assign way_valid[index] = word[VALID_BIT] & ~double_error[index];
    assign way_dirty[index] = word[DIRTY_BIT];
    assign match[index]     = way_valid[index] && stored_tag[index] == tag;
  end

  // Hit way and first invalid way
  always_comb begin
    hit_way     = '0;
    invalid_way = '0;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (match[index]) begin
        hit_way = 3'(index);
      end
      if (!way_valid[index]) begin
        invalid_way = 3'(index);
      end
    end
  end

  assign any_match   = |match;
  assign any_invalid = ~&way_valid;
  assign victim_way  = any_invalid ? invalid_way : plru_way;

  // The victim is dirty only when every way is valid, so the pseudo-LRU way,
  // known early, selects the dirty bit and the tag.
  assign plru_dirty = way_dirty[plru_way];

  // Outcome
  assign is_read     = op == BANK_OP_READ;
  assign is_write    = op == BANK_OP_WRITE;
  assign is_allocate = is_write | (op == BANK_OP_FILL);
  assign any_single  = |single_error;
  assign any_double  = |double_error;

  assign usable  = valid & ~lost;
  assign read_ok = usable & is_read & ~any_single & ~any_double;
  assign proceed = usable & is_allocate & ~any_single;

  assign hit           = (read_ok | proceed) & any_match;
  assign replay        = valid & (lost | (any_single & ~(is_read & any_double)));
  assign tag_error     = usable & any_double;
  assign tag_corrected = usable & any_single;
  assign victim_dirty  = proceed & ~any_match & ~any_invalid & plru_dirty;
  assign victim_tag    = stored_tag[plru_way] & {TAG_BITS{victim_dirty}};

  // Follow-on work
  assign way         = any_match ? hit_way : victim_way;
  assign read_line   = (read_ok & any_match) | victim_dirty;
  assign error_beats = usable & is_read & any_double;
  assign write_line  = proceed;
  assign plru_update = hit | proceed;

  for (genvar macro = 0; macro < 2; macro++) begin : gen_tag_write
    assign tag_write[macro] = usable & (|single_error[macro*4 +: 4]
                                        | |double_error[macro*4 +: 4]
                                        | (proceed & (way[2] == 1'(macro))));
  end

  assign uncorrectable = double_error;

  // New tag word, dirty for a write and clean for a fill
  assign new_word[TAG_BITS-1:0] = tag;
  assign new_word[VALID_BIT]    = 1'b1;
  assign new_word[DIRTY_BIT]    = is_write;

  l2c_secded_encode #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_encode (
    .data  (new_word[DATA_BITS-1:0]),
    .check (new_word[CODE_BITS-1:DATA_BITS])
  );

endmodule

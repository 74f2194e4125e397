// Tag write path of a slice: input registers, primary write, and the shadow
// write four edges later, for fills and invalidations alike. The last stage
// of the fill pipeline keeps the fill's set and way after its shadow write,
// so the re-check can compare them with lookups inside the race window.
module tl1_tag_write
  import tl1_pkg::*;
  import tl1_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  tw_valid,
  input  logic [SET_BITS-1:0]   tw_set,
  input  logic [WAY_BITS-1:0]   tw_way,
  input  logic [TAG_BITS-1:0]   tw_tag,
  input  logic                  tw_flip,
  input  logic                  tw_flip_copy,
  input  logic [5:0]            tw_flip_bit,
  input  logic                  inv_valid,
  input  logic [SET_BITS-1:0]   inv_set,

  output logic                  primary_write_valid,
  output logic [SET_BITS-1:0]   primary_write_set,
  output logic [WAY_BITS-1:0]   primary_write_way,
  output logic [ENTRY_BITS-1:0] primary_write_entry,
  output logic                  primary_clear_valid,
  output logic [SET_BITS-1:0]   primary_clear_set,

  output logic                  shadow_write_valid,
  output logic [SET_BITS-1:0]   shadow_write_set,
  output logic [WAY_BITS-1:0]   shadow_write_way,
  output logic [ENTRY_BITS-1:0] shadow_write_entry,
  output logic                  shadow_clear_valid,
  output logic [SET_BITS-1:0]   shadow_clear_set,

  output logic                  fill_window
);

  localparam int SHADOW_STAGES = 4;

  // input registers
  logic                  fill_valid_q;
  logic [SET_BITS-1:0]   fill_set_q;
  logic [WAY_BITS-1:0]   fill_way_q;
  logic [TAG_BITS-1:0]   fill_tag_q;
  logic                  flip_q;
  logic                  flip_copy_q;
  logic [5:0]            flip_bit_q;
  logic                  clear_valid_q;
  logic [SET_BITS-1:0]   clear_set_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid_q <= 1'b0;
      clear_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= tw_valid;
      clear_valid_q <= inv_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_set_q <= tw_set;
    fill_way_q <= tw_way;
    fill_tag_q <= tw_tag;
    flip_q <= tw_flip;
    flip_copy_q <= tw_flip_copy;
    flip_bit_q <= tw_flip_bit;
    clear_set_q <= inv_set;
  end

  // injected flip, in one copy only
  logic [ENTRY_BITS-1:0] flip_mask;
  logic [ENTRY_BITS-1:0] fill_entry;

  for (genvar index = 0; index < ENTRY_BITS; index++) begin : g_flip
    assign flip_mask[index] = flip_q && flip_bit_q == 6'(index);
  end

  assign fill_entry = {1'b1, fill_tag_q};

  assign primary_write_valid = fill_valid_q;
  assign primary_write_set = fill_set_q;
  assign primary_write_way = fill_way_q;
  assign primary_write_entry = flip_copy_q ? fill_entry : fill_entry ^ flip_mask;
  assign primary_clear_valid = clear_valid_q;
  assign primary_clear_set = clear_set_q;

  // shadow fill pipeline
  logic [SHADOW_STAGES:1]                     fill_stage_valid;
  logic [SHADOW_STAGES-1:1][SET_BITS-1:0]     fill_stage_set;
  logic [SHADOW_STAGES-1:1][WAY_BITS-1:0]     fill_stage_way;
  logic [SHADOW_STAGES-1:1][ENTRY_BITS-1:0]   fill_stage_entry;
  logic [SET_BITS-1:0]                        fill_held_set;
  logic [WAY_BITS-1:0]                        fill_held_way;
  logic [ENTRY_BITS-1:0]                      fill_held_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_stage_valid <= '0;
    end else begin
      fill_stage_valid <= {fill_stage_valid[SHADOW_STAGES-1:1], fill_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    fill_stage_set[1] <= fill_set_q;
    fill_stage_way[1] <= fill_way_q;
    fill_stage_entry[1] <= flip_copy_q ? fill_entry ^ flip_mask : fill_entry;
    for (int stage = 2; stage < SHADOW_STAGES; stage++) begin
      fill_stage_set[stage] <= fill_stage_set[stage-1];
      fill_stage_way[stage] <= fill_stage_way[stage-1];
      fill_stage_entry[stage] <= fill_stage_entry[stage-1];
    end
  end

  // The checks wait for the first reset, because a random start state can
  // break what a reset sets up. Synthesis drops this flag with the checks.
  // A random start state can put a short run of lows into the reset's
  // retiming stages ahead of a real reset, so the checks wait for four low
  // edges in a row, more than the stages of two levels hold.
  bit [2:0] reset_low_edges = 3'd0;
  bit       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset_n) begin
      reset_low_edges <= 3'd0;
    end else if (reset_low_edges != 3'd4) begin
      reset_low_edges <= reset_low_edges + 3'd1;
    end
    if (!reset_n && reset_low_edges == 3'd3) begin
      checks_armed <= 1'b1;
    end
  end

  // The last stage loads only with a fill and then holds it. Fills reach the
  // slice at least five cycles apart (four data beats precede each tag
  // write), so it still holds the fill at the end of its race window.
  fill_spacing: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
      tw_valid |-> !(fill_valid_q || fill_stage_valid[1] || fill_stage_valid[2] || fill_stage_valid[3]));

  always_ff @(posedge clk) begin
    if (fill_stage_valid[SHADOW_STAGES-1]) begin
      fill_held_set <= fill_stage_set[SHADOW_STAGES-1];
      fill_held_way <= fill_stage_way[SHADOW_STAGES-1];
      fill_held_entry <= fill_stage_entry[SHADOW_STAGES-1];
    end
  end

  assign shadow_write_valid = fill_stage_valid[SHADOW_STAGES];
  assign shadow_write_set = fill_held_set;
  assign shadow_write_way = fill_held_way;
  assign shadow_write_entry = fill_held_entry;

  // Race window: bit k is set in the k-th cycle after a fill's shadow write
  // took effect. Cycles one to three after it race a hit's shadow lookup.
  logic [3:0] fill_age;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_age <= '0;
    end else begin
      fill_age <= {fill_age[2:0], fill_stage_valid[SHADOW_STAGES]};
    end
  end

  assign fill_window = |fill_age[3:1];

  // shadow invalidation pipeline
  logic [SHADOW_STAGES:1]                 clear_stage_valid;
  logic [SHADOW_STAGES:1][SET_BITS-1:0]   clear_stage_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_stage_valid <= '0;
    end else begin
      clear_stage_valid <= {clear_stage_valid[SHADOW_STAGES-1:1], clear_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    clear_stage_set <= {clear_stage_set[SHADOW_STAGES-1:1], clear_set_q};
  end

  assign shadow_clear_valid = clear_stage_valid[SHADOW_STAGES];
  assign shadow_clear_set = clear_stage_set[SHADOW_STAGES];

endmodule

// Slice of the texture L1: two tag lookups a cycle on the primary tags, the
// data and check reads of the lanes that hit, ECC correction and the lane
// outputs to the return crossbar. Every lookup is repeated on the shadow tags
// four cycles later, and a disagreement, a multiple hit or a fill race is
// reported beside the lanes.
module tl1_slice
  import tl1_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // lookup bus from the sequencer
  input  logic [1:0]              lk_valid,
  input  logic [7:0]              lk_set,
  input  logic [63:0]             lk_tag,
  input  logic [3:0]              lk_lane_valid,
  input  logic [3:0]              lk_lane_port,
  input  logic [7:0]              lk_lane_bank,

  // invalidation from the sequencer
  input  logic                    inv_valid,
  input  logic [3:0]              inv_set,

  // fill data write bus
  input  logic                    dw_valid,
  input  logic [1:0]              dw_bank,
  input  logic [3:0]              dw_set,
  input  logic [2:0]              dw_way,
  input  logic [255:0]            dw_data,
  input  logic [20:0]             dw_check,

  // fill tag write bus
  input  logic                    tw_valid,
  input  logic [3:0]              tw_set,
  input  logic [2:0]              tw_way,
  input  logic [31:0]             tw_tag,
  input  logic                    tw_flip,
  input  logic                    tw_flip_copy,
  input  logic [5:0]              tw_flip_bit,

  // lookup and re-check results to the sequencer
  output logic [1:0]              lk_hit,
  output logic [1:0]              lk_miss,
  output logic [5:0]              lk_victim,
  output logic [1:0]              rc_fault,
  output logic [1:0]              rc_race,

  // lanes to the return crossbar
  output logic [3:0]              lane_valid,
  output logic [1023:0]           lane_data,
  output logic [3:0]              lane_err,
  output logic [3:0]              lane_dbl,
  output logic [7:0]              lane_corr
);

  import tl1_slice_pkg::*;

  // reset retiming
  logic [RESET_STAGES-1:0] reset_stage_n;
  logic                    reset_n;

  always_ff @(posedge clk) begin
    reset_stage_n[0] <= rst_n;
    for (int stage = 1; stage < RESET_STAGES; stage++) begin
      reset_stage_n[stage] <= reset_stage_n[stage-1];
    end
  end

  assign reset_n = reset_stage_n[RESET_STAGES-1];

  // Scan chains are stitched into the netlist after synthesis.
  logic scan_unused;

  assign scan_unused = ^{scan_en, scan_in};
  assign scan_out = '0;

  // lookup register (edge 2)
  logic [1:0]                look_valid;
  logic [1:0][SET_BITS-1:0]  look_set;
  logic [1:0][TAG_BITS-1:0]  look_tag;
  logic [LANES-1:0]          look_lane_valid;
  logic [LANES-1:0]          look_lane_port;
  logic [LANES-1:0][1:0]     look_lane_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      look_valid <= '0;
      look_lane_valid <= '0;
    end else begin
      look_valid <= lk_valid;
      look_lane_valid <= lk_lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    look_set <= lk_set;
    look_tag <= lk_tag;
    look_lane_port <= lk_lane_port;
    look_lane_bank <= lk_lane_bank;
  end

  // tag writes
  logic                  primary_write_valid;
  logic [SET_BITS-1:0]   primary_write_set;
  logic [WAY_BITS-1:0]   primary_write_way;
  logic [ENTRY_BITS-1:0] primary_write_entry;
  logic                  primary_clear_valid;
  logic [SET_BITS-1:0]   primary_clear_set;
  logic                  shadow_write_valid;
  logic [SET_BITS-1:0]   shadow_write_set;
  logic [WAY_BITS-1:0]   shadow_write_way;
  logic [ENTRY_BITS-1:0] shadow_write_entry;
  logic                  shadow_clear_valid;
  logic [SET_BITS-1:0]   shadow_clear_set;
  logic                  fill_window;

  tl1_tag_write u_tag_write (
    .clk                 (clk),
    .reset_n             (reset_n),
    .tw_valid            (tw_valid),
    .tw_set              (tw_set),
    .tw_way              (tw_way),
    .tw_tag              (tw_tag),
    .tw_flip             (tw_flip),
    .tw_flip_copy        (tw_flip_copy),
    .tw_flip_bit         (tw_flip_bit),
    .inv_valid           (inv_valid),
    .inv_set             (inv_set),
    .primary_write_valid (primary_write_valid),
    .primary_write_set   (primary_write_set),
    .primary_write_way   (primary_write_way),
    .primary_write_entry (primary_write_entry),
    .primary_clear_valid (primary_clear_valid),
    .primary_clear_set   (primary_clear_set),
    .shadow_write_valid  (shadow_write_valid),
    .shadow_write_set    (shadow_write_set),
    .shadow_write_way    (shadow_write_way),
    .shadow_write_entry  (shadow_write_entry),
    .shadow_clear_valid  (shadow_clear_valid),
    .shadow_clear_set    (shadow_clear_set),
    .fill_window         (fill_window)
  );

  // primary lookup (cycle 2)
  logic [1:0][WAYS-1:0][ENTRY_BITS-1:0] primary_entry;
  logic [1:0][WAYS-1:0]                 primary_valid;
  logic [1:0][WAYS-1:0]                 primary_match;
  logic [1:0]                           primary_any;
  logic [1:0]                           primary_hit;
  logic [1:0][WAY_BITS-1:0]             primary_way;
  logic [1:0]                           primary_multiple;
  logic [1:0][WAY_BITS-1:0]             victim;

  tl1_tag_store u_primary (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (primary_write_valid),
    .write_set   (primary_write_set),
    .write_way   (primary_write_way),
    .write_entry (primary_write_entry),
    .clear_valid (primary_clear_valid),
    .clear_set   (primary_clear_set),
    .read_set    (look_set),
    .read_entry  (primary_entry)
  );

  for (genvar port = 0; port < 2; port++) begin : g_primary
    tl1_tag_match u_match (
      .entry (primary_entry[port]),
      .tag   (look_tag[port]),
      .match (primary_match[port])
    );

    for (genvar way = 0; way < WAYS; way++) begin : g_valid
      assign primary_valid[port][way] = primary_entry[port][way][TAG_BITS];
    end

    // way select
    always_comb begin
      logic seen;
      primary_way[port] = '0;
      primary_multiple[port] = 1'b0;
      seen = 1'b0;
      for (int way = 0; way < WAYS; way++) begin
        if (primary_match[port][way]) begin
          primary_way[port] = primary_way[port] | WAY_BITS'(way);
        end
        primary_multiple[port] = primary_multiple[port] | (seen & primary_match[port][way]);
        seen = seen | primary_match[port][way];
      end
    end

    assign primary_any[port] = |primary_match[port];
    assign primary_hit[port] = look_valid[port] & primary_any[port];
  end

  tl1_tag_replace u_replace (
    .clk         (clk),
    .reset_n     (reset_n),
    .advance     (primary_write_valid),
    .advance_set (primary_write_set),
    .read_set    (look_set),
    .read_valid  (primary_valid),
    .victim      (victim)
  );

  // lanes of the pass
  logic [LANES-1:0] lane_served;
  logic [LANES-1:0] lane_macro;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_look
    assign lane_served[lane] = look_lane_valid[lane] & look_valid[look_lane_port[lane]];
    if (BANK_MACROS == 2) begin : g_split
      assign lane_macro[lane] = look_set[look_lane_port[lane]][0];
    end else begin : g_whole
      assign lane_macro[lane] = 1'b0;
    end
  end

  // bank addresses
  logic [1:0][BANK_INDEX_BITS-1:0]                         port_index;
  logic [BANKS-1:0][BANK_MACROS-1:0]                       read_valid_next;
  logic [BANKS-1:0][BANK_MACROS-1:0][BANK_INDEX_BITS-1:0]  read_index_next;

  for (genvar port = 0; port < 2; port++) begin : g_index
    if (WAYS == 8) begin : g_eight
      assign port_index[port] = {look_set[port][SET_BITS-1:1], primary_way[port]};
    end else if (WAYS == 4) begin : g_four
      assign port_index[port] = {look_set[port], primary_way[port][1:0]};
    end else begin : g_two
      assign port_index[port] = {look_set[port], primary_way[port][0]};
    end
  end

  // The hit arrives last, so each macro's read enable is built from the
  // lanes of each port first. Lanes of one pass that share a bank and macro
  // lie in one line, so they also name the port whose index the macro takes.
  logic [1:0][BANKS-1:0][BANK_MACROS-1:0] port_need;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int macro = 0; macro < BANK_MACROS; macro++) begin
          port_need[port][bank][macro] = 1'b0;
          for (int lane = 0; lane < LANES; lane++) begin
            if (look_lane_port[lane] == 1'(port) && look_lane_bank[lane] == 2'(bank) && lane_macro[lane] == 1'(macro)) begin
              port_need[port][bank][macro] = port_need[port][bank][macro] | lane_served[lane];
            end
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read_next
    for (genvar macro = 0; macro < BANK_MACROS; macro++) begin : g_macro_next
      assign read_valid_next[bank][macro] = (port_need[0][bank][macro] & primary_hit[0])
          | (port_need[1][bank][macro] & primary_hit[1]);
      assign read_index_next[bank][macro] = port_index[port_need[1][bank][macro]];
    end
  end

  // lookup results (edge 3)
  logic [4:1][1:0]                 stage_hit;
  logic [4:1][1:0]                 stage_miss;
  logic [4:1][1:0]                 stage_multiple;
  logic [4:1][1:0][SET_BITS-1:0]   stage_set;
  logic [4:1][1:0][TAG_BITS-1:0]   stage_tag;
  logic [4:1][1:0][WAY_BITS-1:0]   stage_way;
  logic [BANKS-1:0][BANK_MACROS-1:0]                       read_valid_q;
  logic [BANKS-1:0][BANK_MACROS-1:0][BANK_INDEX_BITS-1:0]  read_index_q;
  logic [2:1][LANES-1:0]           lane_served_q;
  logic [LANES-1:0]                lane_port_q;
  logic [LANES-1:0][1:0]           lane_bank_q;
  logic [LANES-1:0]                lane_macro_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_hit <= '0;
      stage_miss <= '0;
      read_valid_q <= '0;
      lane_served_q <= '0;
    end else begin
      stage_hit <= {stage_hit[3:1], primary_hit};
      stage_miss <= {stage_miss[3:1], look_valid & ~primary_any};
      read_valid_q <= read_valid_next;
      lane_served_q <= {lane_served_q[1], lane_served};
    end
  end

  always_ff @(posedge clk) begin
    stage_multiple <= {stage_multiple[3:1], primary_multiple};
    stage_set <= {stage_set[3:1], look_set};
    stage_tag <= {stage_tag[3:1], look_tag};
    stage_way <= {stage_way[3:1], primary_way};
    read_index_q <= read_index_next;
    lane_port_q <= look_lane_port;
    lane_bank_q <= look_lane_bank;
    lane_macro_q <= lane_macro;
    lk_victim <= victim;
  end

  assign lk_hit = stage_hit[1];
  assign lk_miss = stage_miss[1];

  // A lane's data are read when its port hit. This is formed after edge 3 to
  // keep it off the lookup cycle, and registered at edge 4 as one select per
  // lane and macro. Each select then drives only the gates beside its own
  // macro's pins, where a decoded bank number would fan out over all eight.
  logic [LANES-1:0]                   lane_read;
  logic [LANES-1:0][LANE_SOURCES-1:0] source_select_next;
  logic [LANES-1:0][LANE_SOURCES-1:0] source_select_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_read
    assign lane_read[lane] = lane_served_q[1][lane] & stage_hit[1][lane_port_q[lane]];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_select
      for (genvar macro = 0; macro < BANK_MACROS; macro++) begin : g_macro_select
        assign source_select_next[lane][bank*BANK_MACROS+macro] = lane_read[lane]
            && lane_bank_q[lane] == 2'(bank) && lane_macro_q[lane] == 1'(macro);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      source_select_q <= '0;
    end else begin
      source_select_q <= source_select_next;
    end
  end

  // fill data writes
  logic                  write_valid_q;
  logic [1:0]            write_bank_q;
  logic [SET_BITS-1:0]   write_set_q;
  logic [WAY_BITS-1:0]   write_way_q;
  logic [WORD_BITS-1:0]  write_data_q;
  logic [CHECK_BITS-1:0] write_check_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= dw_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank_q <= dw_bank;
    write_set_q <= dw_set;
    write_way_q <= dw_way;
    write_data_q <= dw_data;
    write_check_q <= dw_check;
  end

  // data banks (macros take the address at edge 4)
  logic [BANKS-1:0][BANK_MACROS-1:0][READ_WORD_BITS-1:0] bank_word;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tl1_bank u_bank (
      .clk         (clk),
      .write_valid (write_valid_q && write_bank_q == 2'(bank)),
      .write_set   (write_set_q),
      .write_way   (write_way_q),
      .write_data  (write_data_q),
      .write_check (write_check_q),
      .read_valid  (read_valid_q[bank]),
      .read_index  (read_index_q[bank]),
      .read_word   (bank_word[bank])
    );
  end

  // lane paths (edges 5 to 7)
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tl1_lane_path u_lane (
      .clk           (clk),
      .reset_n       (reset_n),
      .source_word   (bank_word),
      .source_select (source_select_q[lane]),
      .served        (lane_served_q[2][lane]),
      .lane_valid    (lane_valid[lane]),
      .lane_data     (lane_data[lane*WORD_BITS+:WORD_BITS]),
      .lane_err      (lane_err[lane]),
      .lane_dbl      (lane_dbl[lane]),
      .lane_corr     (lane_corr[lane*2+:2])
    );
  end

  // shadow lookup (cycle 6)
  logic [1:0][WAYS-1:0][ENTRY_BITS-1:0] shadow_entry;
  logic [1:0][WAYS-1:0]                 shadow_match;
  logic [1:0][WAYS-1:0]                 expected_match;
  logic [1:0]                           fault;
  logic [1:0]                           race;

  tl1_tag_store u_shadow (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (shadow_write_valid),
    .write_set   (shadow_write_set),
    .write_way   (shadow_write_way),
    .write_entry (shadow_write_entry),
    .clear_valid (shadow_clear_valid),
    .clear_set   (shadow_clear_set),
    .read_set    (stage_set[4]),
    .read_entry  (shadow_entry)
  );

  // Re-check: the shadow must match exactly the one way that the primary hit,
  // or no way after a primary miss. That covers a different hit, a different
  // way and a multiple hit in the shadow. A multiple primary hit faults too.
  for (genvar port = 0; port < 2; port++) begin : g_recheck
    tl1_tag_match u_match (
      .entry (shadow_entry[port]),
      .tag   (stage_tag[4][port]),
      .match (shadow_match[port])
    );

    for (genvar way = 0; way < WAYS; way++) begin : g_expect
      assign expected_match[port][way] = stage_hit[4][port] && stage_way[4][port] == WAY_BITS'(way);
    end

    assign fault[port] = (stage_hit[4][port] | stage_miss[4][port])
        & (stage_multiple[4][port] | (shadow_match[port] != expected_match[port]));

    // The shadow write command stays in place through the race window, and
    // the hit's way is in stage_way beside it.
    assign race[port] = stage_hit[4][port] & ~fault[port] & fill_window
        & (stage_set[4][port] == shadow_write_set);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rc_fault <= '0;
      rc_race <= '0;
    end else begin
      rc_fault <= fault;
      rc_race <= race;
    end
  end

endmodule

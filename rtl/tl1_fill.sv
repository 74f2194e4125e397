// The fill unit reads one line on the AXI4 port and writes it into its slice.
// Each accepted beat is registered at the pins, encoded in the next stage and
// then driven on the data write bus with any armed data injection applied.
// fill_done goes out with the fourth beat on that bus, and the tag write in
// the cycle after. Injections are taken from the register file in the cycle
// after the first beat of a fill is accepted.
module tl1_fill
  import tl1_pkg::*;
(
  input  logic                  clk,
  input  logic                  run,
  input  logic                  port_en,
  input  logic                  take_en,

  // request from the sequencer
  input  logic                  fill_req_valid,
  input  logic [LINE_BITS-1:0]  fill_req_line,
  input  logic [WAY_BITS-1:0]   fill_req_way,
  output logic                  fill_done,

  // AXI4 read master
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [44:0]           m_axi_araddr,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [WORD_BITS-1:0]  m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,

  // injections from the register file
  input  logic                  data_armed,
  input  logic [20:0]           data_fields,
  input  logic                  tag_armed,
  input  logic [6:0]            tag_fields,
  output logic                  inject_take,

  // data write bus
  output logic [SLICES-1:0]     dw_valid,
  output logic [1:0]            dw_bank,
  output logic [SET_BITS-1:0]   dw_set,
  output logic [WAY_BITS-1:0]   dw_way,
  output logic [WORD_BITS-1:0]  dw_data,
  output logic [CHECK_BITS-1:0] dw_check,

  // tag write bus
  output logic [SLICES-1:0]     tw_valid,
  output logic [SET_BITS-1:0]   tw_set,
  output logic [WAY_BITS-1:0]   tw_way,
  output logic [TAG_BITS-1:0]   tw_tag,
  output logic                  tw_flip,
  output logic                  tw_flip_copy,
  output logic [5:0]            tw_flip_bit,

  // status and events
  output logic                  busy,
  output logic                  event_fill,
  output logic                  event_fill_error
);

  logic [LINE_BITS-1:0]   line;
  logic [WAY_BITS-1:0]    way;
  logic [SLICES-1:0]      slice_select;
  logic                   ar_pending;
  logic                   r_pending;
  logic [1:0]             beat_count;
  logic                   beat_take;
  logic                   beat_valid;
  logic [1:0]             beat_index;
  logic [WORD_BITS-1:0]   beat_data;
  logic                   beat_poison;
  logic                   encoded_valid;
  logic [1:0]             encoded_index;
  logic [WORD_BITS-1:0]   encoded_data;
  logic [CHECK_BITS-1:0]  encoded_check;
  logic                   dw_last;
  logic                   data_inject;
  logic [8:0]             flip_bit_a;
  logic [8:0]             flip_bit_b;
  logic                   flip_double;
  logic [1:0]             flip_bank;
  logic                   tag_inject;
  logic [5:0]             tag_bit;
  logic                   tag_copy;
  logic                   flip_beat;
  logic [STORED_BITS-1:0] flip_a;
  logic [STORED_BITS-1:0] flip_b;
  logic [STORED_BITS-1:0] flip;
  logic [CHECK_BITS-1:0]  check;

  // request
  always_ff @(posedge clk) begin
    if (fill_req_valid) begin
      line <= fill_req_line;
      way <= fill_req_way;
    end
  end

  assign slice_select = SLICES'(1) << line[1:0];

  always_ff @(posedge clk) begin
    if (!run) begin
      busy <= 1'b0;
    end else if (fill_req_valid) begin
      busy <= 1'b1;
    end else if (dw_last) begin
      busy <= 1'b0;
    end
  end

  // address channel
  always_ff @(posedge clk) begin
    if (!run) begin
      ar_pending <= 1'b0;
    end else if (fill_req_valid) begin
      ar_pending <= 1'b1;
    end else if (m_axi_arready) begin
      ar_pending <= 1'b0;
    end
  end

  assign m_axi_arvalid = ar_pending & port_en;
  assign m_axi_araddr = {line, 7'b0};

  always_ff @(posedge clk) begin
    if (!run) begin
      event_fill <= 1'b0;
    end else begin
      event_fill <= ar_pending & m_axi_arready;
    end
  end

  // data channel
  assign m_axi_rready = r_pending & port_en;
  assign beat_take = m_axi_rvalid & r_pending & take_en;

  // Beats are counted from the beat register, so m_axi_rvalid meets one gate
  // before a flop. m_axi_rready therefore stays high for one cycle after the
  // last beat, when no beat can come, because one fill is outstanding.
  always_ff @(posedge clk) begin
    if (!run) begin
      r_pending <= 1'b0;
      beat_count <= 2'd0;
    end else if (fill_req_valid) begin
      r_pending <= 1'b1;
      beat_count <= 2'd0;
    end else if (beat_valid) begin
      r_pending <= (beat_count != 2'd3);
      beat_count <= beat_count + 2'd1;
    end
  end

  // injections, taken with the first registered beat
  assign inject_take = beat_valid & (beat_index == 2'd0);

  always_ff @(posedge clk) begin
    if (!run) begin
      data_inject <= 1'b0;
      tag_inject <= 1'b0;
    end else if (inject_take) begin
      data_inject <= data_armed;
      tag_inject <= tag_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_take) begin
      flip_bit_a <= data_fields[8:0];
      flip_bit_b <= data_fields[17:9];
      flip_double <= data_fields[18];
      flip_bank <= data_fields[20:19];
      tag_bit <= tag_fields[5:0];
      tag_copy <= tag_fields[6];
    end
  end

  // beat register at the pins
  always_ff @(posedge clk) begin
    if (!run) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= m_axi_rdata;
    beat_poison <= m_axi_rresp[1];
  end

  assign beat_index = beat_count;

  assign event_fill_error = beat_valid & beat_poison;

  // encode stage
  tl1_ecc_enc u_enc (
    .data   (beat_data),
    .poison (beat_poison),
    .check  (check)
  );

  always_ff @(posedge clk) begin
    if (!run) begin
      encoded_valid <= 1'b0;
    end else begin
      encoded_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    encoded_index <= beat_index;
    encoded_data <= beat_data;
    encoded_check <= check;
  end

  // flip the stored bits of the selected word
  assign flip_beat = data_inject & (encoded_index == flip_bank);
  assign flip_a = STORED_BITS'(flip_beat) << flip_bit_a;
  assign flip_b = STORED_BITS'(flip_beat & flip_double) << flip_bit_b;
  assign flip = flip_a | flip_b;

  // data write bus
  always_ff @(posedge clk) begin
    if (!run) begin
      dw_valid <= '0;
      dw_last <= 1'b0;
    end else begin
      dw_valid <= encoded_valid ? slice_select : '0;
      dw_last <= encoded_valid & (encoded_index == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    dw_bank <= encoded_index;
    dw_data <= encoded_data ^ flip[WORD_BITS-1:0];
    dw_check <= encoded_check ^ flip[STORED_BITS-1:WORD_BITS];
  end

  assign dw_set = line[5:2];
  assign dw_way = way;

  // tag write bus, in the cycle after the last data beat
  always_ff @(posedge clk) begin
    if (!run) begin
      tw_valid <= '0;
    end else begin
      tw_valid <= dw_last ? slice_select : '0;
    end
  end

  // fill_done leads the tag write by one cycle, so that the first replayed
  // lookup reads the primary tags in the cycle in which the write takes
  // effect. That lookup is then outside the write's race window, and the next
  // three replayed lookups fall at offsets 3, 2 and 1 of it.
  always_ff @(posedge clk) begin
    if (!run) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= encoded_valid & (encoded_index == 2'd3);
    end
  end

  assign tw_set = line[5:2];
  assign tw_way = way;
  assign tw_tag = line[LINE_BITS-1:6];
  assign tw_flip = tag_inject;
  assign tw_flip_copy = tag_copy;
  assign tw_flip_bit = tag_bit;

endmodule

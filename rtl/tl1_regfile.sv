// Register file, with the AXI4-Lite registers on reg_clk and the counters and
// status on clk.
// Every event is counted or latched by clk flops, which reg_clk reads as
// plain timed paths because it is a gated branch of clk. Controls written on
// reg_clk that must act once (clear, arm, write-1-to-clear) flip a toggle,
// and an edge detector on clk turns each flip into one pulse.
module tl1_regfile
  import tl1_pkg::*;
(
  input  logic                   clk,
  input  logic                   reg_clk,
  input  logic                   clk_run,
  input  logic                   reg_run,
  input  logic                   reg_run_clk,
  input  logic                   port_en,
  input  logic                   response_en,
  input  logic                   take_en,
  input  logic                   response_take_en,

  // AXI4-Lite slave
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [11:0]            s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic                   irq,

  // lanes written into the response register
  input  logic [LANES-1:0][1:0]  written_corr,
  input  logic [LANES-1:0]       written_dbl,
  input  logic [LANES-1:0]       written_poison,

  // events and status
  input  logic                   event_fault,
  input  logic                   event_race,
  input  logic                   event_replay,
  input  logic                   event_fill,
  input  logic                   event_fill_error,
  input  logic                   fill_busy,
  input  logic                   stopped,

  // injections, to the fill unit
  input  logic                   inject_take,
  output logic                   data_armed,
  output logic [20:0]            data_fields,
  output logic                   tag_armed,
  output logic [6:0]             tag_fields
);

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] IRQ_STATUS_WORD = 10'h004;
  localparam logic [9:0] IRQ_MASK_WORD = 10'h005;
  localparam logic [9:0] CNT_CORRECTED_WORD = 10'h008;
  localparam logic [9:0] CNT_UNCORRECTABLE_WORD = 10'h009;
  localparam logic [9:0] CNT_POISON_WORD = 10'h00A;
  localparam logic [9:0] CNT_FAULT_WORD = 10'h00B;
  localparam logic [9:0] CNT_RACE_WORD = 10'h00C;
  localparam logic [9:0] CNT_REPLAY_WORD = 10'h00D;
  localparam logic [9:0] CNT_FILL_WORD = 10'h00E;
  localparam logic [9:0] INJ_DATA_WORD = 10'h010;
  localparam logic [9:0] INJ_TAG_WORD = 10'h011;

  localparam logic [31:0] ID_VALUE = {16'h544C, 8'h00, 8'(WAYS)};

  logic        write_en;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [9:0]  read_addr;
  logic [31:0] read_data;
  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_mask;
  logic        write_inj_data;
  logic        write_inj_tag;
  logic [3:0]  irq_mask;
  logic [3:0]  status_clear_mask;
  logic        clear_toggle;
  logic        status_clear_toggle;
  logic        data_arm_toggle;
  logic        tag_arm_toggle;
  logic        oneshot_enable;
  logic        clear_pulse;
  logic        status_clear_pulse;
  logic        data_arm_pulse;
  logic        tag_arm_pulse;
  logic [3:0]  corr_count;
  logic [2:0]  dbl_count;
  logic [2:0]  poison_count;
  logic [3:0]  corr_step;
  logic [2:0]  dbl_step;
  logic [2:0]  poison_step;
  logic        fault_step;
  logic        race_step;
  logic        replay_step;
  logic        fill_step;
  logic [3:0]  irq_events;
  logic [3:0]  irq_status;
  logic [31:0] cnt_corrected;
  logic [31:0] cnt_uncorrectable;
  logic [31:0] cnt_poison;
  logic [31:0] cnt_fault;
  logic [31:0] cnt_race;
  logic [31:0] cnt_replay;
  logic [31:0] cnt_fill;

  tl1_axil_port u_port (
    .reg_clk        (reg_clk),
    .run            (reg_run),
    .port_en        (port_en),
    .response_en    (response_en),
    .take_en        (take_en),
    .response_take_en (response_take_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .write_en       (write_en),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_strb     (write_strb),
    .read_addr      (read_addr),
    .read_data      (read_data)
  );

  // write decode
  assign write_ctrl = write_en & (write_addr == CTRL_WORD);
  assign write_irq_status = write_en & (write_addr == IRQ_STATUS_WORD);
  assign write_irq_mask = write_en & (write_addr == IRQ_MASK_WORD);
  assign write_inj_data = write_en & (write_addr == INJ_DATA_WORD);
  assign write_inj_tag = write_en & (write_addr == INJ_TAG_WORD);

  // reg_clk fields
  always_ff @(posedge reg_clk) begin
    if (!reg_run) begin
      irq_mask <= '0;
      data_fields <= '0;
      tag_fields <= '0;
    end else begin
      if (write_irq_mask && write_strb[0]) begin
        irq_mask <= write_data[3:0];
      end
      if (write_inj_data && write_strb[0]) begin
        data_fields[7:0] <= write_data[7:0];
      end
      if (write_inj_data && write_strb[1]) begin
        data_fields[15:8] <= write_data[15:8];
      end
      if (write_inj_data && write_strb[2]) begin
        data_fields[20:16] <= write_data[20:16];
      end
      if (write_inj_tag && write_strb[0]) begin
        tag_fields[5:0] <= write_data[5:0];
      end
      if (write_inj_tag && write_strb[1]) begin
        tag_fields[6] <= write_data[8];
      end
    end
  end

  // one-shot controls
  always_ff @(posedge reg_clk) begin
    if (!reg_run) begin
      clear_toggle <= 1'b0;
      status_clear_toggle <= 1'b0;
      status_clear_mask <= '0;
      data_arm_toggle <= 1'b0;
      tag_arm_toggle <= 1'b0;
    end else begin
      if (write_ctrl && write_strb[0] && write_data[0]) begin
        clear_toggle <= ~clear_toggle;
      end
      if (write_irq_status && write_strb[0]) begin
        status_clear_toggle <= ~status_clear_toggle;
        status_clear_mask <= write_data[3:0];
      end
      if (write_inj_data && write_strb[3] && write_data[31]) begin
        data_arm_toggle <= ~data_arm_toggle;
      end
      if (write_inj_tag && write_strb[3] && write_data[31]) begin
        tag_arm_toggle <= ~tag_arm_toggle;
      end
    end
  end

  // A toggle reset by reg_rst_n alone must not fire, so pulses also wait for
  // the reg_clk domain.
  assign oneshot_enable = clk_run & reg_run_clk;

  tl1_oneshot u_clear_oneshot (
    .clk    (clk),
    .enable (oneshot_enable),
    .toggle (clear_toggle),
    .pulse  (clear_pulse)
  );

  tl1_oneshot u_status_clear_oneshot (
    .clk    (clk),
    .enable (oneshot_enable),
    .toggle (status_clear_toggle),
    .pulse  (status_clear_pulse)
  );

  tl1_oneshot u_data_arm_oneshot (
    .clk    (clk),
    .enable (oneshot_enable),
    .toggle (data_arm_toggle),
    .pulse  (data_arm_pulse)
  );

  tl1_oneshot u_tag_arm_oneshot (
    .clk    (clk),
    .enable (oneshot_enable),
    .toggle (tag_arm_toggle),
    .pulse  (tag_arm_pulse)
  );

  // armed injections, on clk
  always_ff @(posedge clk) begin
    if (!clk_run || !reg_run_clk) begin
      data_armed <= 1'b0;
      tag_armed <= 1'b0;
    end else begin
      if (data_arm_pulse) begin
        data_armed <= 1'b1;
      end else if (inject_take) begin
        data_armed <= 1'b0;
      end
      if (tag_arm_pulse) begin
        tag_armed <= 1'b1;
      end else if (inject_take) begin
        tag_armed <= 1'b0;
      end
    end
  end

  // lanes of each kind written in this cycle
  always_comb begin
    corr_count = '0;
    dbl_count = '0;
    poison_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      corr_count = corr_count + 4'(written_corr[lane][0]) + 4'(written_corr[lane][1]);
      dbl_count = dbl_count + 3'(written_dbl[lane]);
      poison_count = poison_count + 3'(written_poison[lane]);
    end
  end

  // event steps, registered beside the counters
  always_ff @(posedge clk) begin
    if (!clk_run) begin
      corr_step <= '0;
      dbl_step <= '0;
      poison_step <= '0;
      fault_step <= 1'b0;
      race_step <= 1'b0;
      replay_step <= 1'b0;
      fill_step <= 1'b0;
      irq_events <= '0;
    end else begin
      corr_step <= corr_count;
      dbl_step <= dbl_count;
      poison_step <= poison_count;
      fault_step <= event_fault;
      race_step <= event_race;
      replay_step <= event_replay;
      fill_step <= event_fill;
      irq_events <= {event_fill_error, event_fault, |written_poison, |written_dbl};
    end
  end

  // counters
  tl1_counter #(.STEP_BITS(4)) u_cnt_corrected (
    .clk   (clk),
    .run   (clk_run),
    .clear (clear_pulse),
    .step  (corr_step),
    .count (cnt_corrected)
  );

  tl1_counter #(.STEP_BITS(3)) u_cnt_uncorrectable (
    .clk   (clk),
    .run   (clk_run),
    .clear (clear_pulse),
    .step  (dbl_step),
    .count (cnt_uncorrectable)
  );

  tl1_counter #(.STEP_BITS(3)) u_cnt_poison (
    .clk   (clk),
    .run   (clk_run),
    .clear (clear_pulse),
    .step  (poison_step),
    .count (cnt_poison)
  );

  tl1_counter u_cnt_fault (
    .clk   (clk),
    .run   (clk_run),
    .clear (clear_pulse),
    .step  (fault_step),
    .count (cnt_fault)
  );

  tl1_counter u_cnt_race (
    .clk   (clk),
    .run   (clk_run),
    .clear (clear_pulse),
    .step  (race_step),
    .count (cnt_race)
  );

  tl1_counter u_cnt_replay (
    .clk   (clk),
    .run   (clk_run),
    .clear (clear_pulse),
    .step  (replay_step),
    .count (cnt_replay)
  );

  tl1_counter u_cnt_fill (
    .clk   (clk),
    .run   (clk_run),
    .clear (clear_pulse),
    .step  (fill_step),
    .count (cnt_fill)
  );

  // An event in the cycle of its clear keeps the status bit set.
  always_ff @(posedge clk) begin
    if (!clk_run) begin
      irq_status <= '0;
    end else if (status_clear_pulse) begin
      irq_status <= (irq_status & ~status_clear_mask) | irq_events;
    end else begin
      irq_status <= irq_status | irq_events;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_run) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_mask);
    end
  end

  // read mux
  always_comb begin
    case (read_addr)
      ID_WORD: read_data = ID_VALUE;
      STATUS_WORD: read_data = {30'b0, stopped, fill_busy};
      IRQ_STATUS_WORD: read_data = {28'b0, irq_status};
      IRQ_MASK_WORD: read_data = {28'b0, irq_mask};
      CNT_CORRECTED_WORD: read_data = cnt_corrected;
      CNT_UNCORRECTABLE_WORD: read_data = cnt_uncorrectable;
      CNT_POISON_WORD: read_data = cnt_poison;
      CNT_FAULT_WORD: read_data = cnt_fault;
      CNT_RACE_WORD: read_data = cnt_race;
      CNT_REPLAY_WORD: read_data = cnt_replay;
      CNT_FILL_WORD: read_data = cnt_fill;
      INJ_DATA_WORD: read_data = {data_armed, 10'b0, data_fields};
      INJ_TAG_WORD: read_data = {tag_armed, 22'b0, tag_fields[6], 2'b0, tag_fields[5:0]};
      default: read_data = '0;
    endcase
  end

endmodule

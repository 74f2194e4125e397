// Retry queue: one quad an entry in four register-file macros, and the replay reader.
// While issue runs or a miss is held, the macros read the head entry in every
// cycle, so a replay can issue the head's first pass in the cycle after the event.
// A replay issues the first pass of each entry straight from the macro outputs
// and the rest of that entry from a staging register, while the macros read the
// next entry, so passes follow one a cycle across entries.
module tl1_seq_queue
  import tl1_pkg::*;
  import tl1_seq_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  // a new quad at its first pass
  input  logic                        allocate,
  input  logic [159:0]                rq_addr,
  input  logic [3:0]                  rq_lane_valid,
  input  logic [3:0]                  first_lanes,

  // the head quad completes
  input  logic                        free_head,
  output logic [QUEUE_INDEX_BITS:0]   head,
  output logic [QUEUE_INDEX_BITS:0]   tail,
  input  logic [3:0]                  head_done,

  // replay reader
  input  logic                        track_head,
  input  logic                        replay_issue,
  input  logic [3:0]                  replay_lanes,
  input  logic                        replay_last,
  output logic                        source_valid,
  output logic [QUEUE_INDEX_BITS-1:0] source_entry,
  output logic [159:0]                source_addr,
  output logic [3:0]                  source_lane_valid,
  output logic [3:0]                  source_pending,
  output logic                        source_youngest
);

  logic                        read_enable;
  logic [QUEUE_INDEX_BITS-1:0] read_address;
  logic [QUEUE_INDEX_BITS:0]   read_pointer;
  logic                        read_valid;
  logic [QUEUE_INDEX_BITS-1:0] read_entry;
  logic                        advance;
  logic                        more;
  logic [QUEUE_WORD_BITS-1:0]  wdata [LANES];
  logic [QUEUE_WORD_BITS-1:0]  rdata [LANES];
  logic [159:0]                read_addr;
  logic [3:0]                  read_lane_valid;
  logic [3:0]                  read_pending;
  logic                        staged_valid;
  logic [QUEUE_INDEX_BITS-1:0] staged_entry;
  logic [159:0]                staged_addr;
  logic [3:0]                  staged_lane_valid;
  logic [3:0]                  staged_pending;

  // Queue words
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      wdata[i] = '0;
      wdata[i][QW_ADDR +: ADDR_BITS] = rq_addr[40*i +: 40];
      wdata[i][QW_VALID] = rq_lane_valid[i];
      wdata[i][QW_FIRST] = first_lanes[i];
      wdata[i][QW_FAULTED] = 1'b0;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    tl1_sram_32x46 u_sram (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (read_address),
      .rdata (rdata[i]),
      .wen   (allocate),
      .waddr (tail[QUEUE_INDEX_BITS-1:0]),
      .wdata (wdata[i])
    );
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      read_addr[40*i +: 40] = rdata[i][QW_ADDR +: ADDR_BITS];
      read_lane_valid[i] = rdata[i][QW_VALID];
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (free_head) begin
        head <= head + 1'b1;
      end
      if (allocate) begin
        tail <= tail + 1'b1;
      end
    end
  end

  // Read address. An entry waiting on the macro outputs is read again, because
  // the outputs are only defined in the cycle after a read.
  assign advance = (replay_issue && !staged_valid) || !read_valid;
  assign more = (read_pointer != tail);

  always_comb begin
    if (track_head) begin
      read_address = head[QUEUE_INDEX_BITS-1:0];
      read_enable = (head != tail);
    end else if (advance) begin
      read_address = read_pointer[QUEUE_INDEX_BITS-1:0];
      read_enable = more;
    end else begin
      read_address = read_entry;
      read_enable = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      read_valid <= 1'b0;
    end else if (track_head) begin
      read_pointer <= head + 1'b1;
      read_valid <= (head != tail);
    end else if (advance) begin
      read_valid <= more;
      if (more) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= read_address;
  end

  // Only the head quad can hold done lanes, so its mask alone applies.
  assign read_pending = read_lane_valid & ~((read_entry == head[QUEUE_INDEX_BITS-1:0]) ? head_done : 4'b0);

  // Replay source
  always_comb begin
    if (staged_valid) begin
      source_valid = 1'b1;
      source_entry = staged_entry;
      source_addr = staged_addr;
      source_lane_valid = staged_lane_valid;
      source_pending = staged_pending;
    end else begin
      source_valid = read_valid;
      source_entry = read_entry;
      source_addr = read_addr;
      source_lane_valid = read_lane_valid;
      source_pending = read_pending;
    end
  end

  assign source_youngest = (source_entry == tail[QUEUE_INDEX_BITS-1:0] - 1'b1);

  // Staging register: the rest of an entry that needs more passes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      staged_valid <= 1'b0;
    end else if (track_head) begin
      staged_valid <= 1'b0;
    end else if (replay_issue) begin
      staged_valid <= !replay_last;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_issue) begin
      staged_entry <= source_entry;
      staged_addr <= source_addr;
      staged_lane_valid <= source_lane_valid;
      staged_pending <= source_pending & ~replay_lanes;
    end
  end

endmodule

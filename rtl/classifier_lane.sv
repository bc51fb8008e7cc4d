// Classifier lane

module classifier_lane #(
  parameter int PLANES_PER_LANE = 1,
  parameter int FIRST_PLANE = 0
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic [PLANES_PER_LANE-1:0]     scan_start,
  input  logic [PLANES_PER_LANE-1:0]     slice_busy,

  input  logic [15:0]                    layer_threshold,
  input  logic [2:0]                     cross_strings,
  input  logic [7:0]                     pillar_threshold,
  input  logic [3:0]                     remap_kinds,
  input  logic [7:0]                     scan_step,
  input  logic                           scan_last,
  input  logic [9:0]                     step_cycles,

  output logic [PLANES_PER_LANE-1:0]     scan_active,
  output logic [8:0]                     scan_pointer,
  output logic [PLANES_PER_LANE-1:0]     scan_read,
  input  logic [PLANES_PER_LANE-1:0]     scan_grant,
  input  logic [PLANES_PER_LANE-1:0]     scan_data_valid,
  input  logic [64*PLANES_PER_LANE-1:0]  scan_counts,
  input  logic [128*PLANES_PER_LANE-1:0] scan_flags,
  output logic [PLANES_PER_LANE-1:0]     scan_done,
  output logic [PLANES_PER_LANE-1:0]     scan_flagged,
  output logic [PLANES_PER_LANE-1:0]     summary_sent,

  output logic                           rec_valid,
  output logic [63:0]                    rec_data,
  input  logic                           rec_ready,
  output logic                           records_dropped,
  output logic [3:0]                     records_dropped_count
);

  localparam int ENTRY_BITS = 313;

  // Plane order and read pointer

  logic [PLANES_PER_LANE-1:0] start_pending;
  logic [PLANES_PER_LANE-1:0] begin_scan;
  logic [PLANES_PER_LANE-1:0] take;
  logic [PLANES_PER_LANE-1:0] last_layer_taken;
  logic                       idle;
  logic                       data_valid;
  logic [7:0]                 data_layer;

  assign idle = scan_active == '0;

  // keep scan starts until their plane's turn and an idle slice
  // A slice still takes closing updates until its scan begins, and an
  // update in flight would land after the scan had read its layer.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= '0;
    end else begin
      start_pending <= (start_pending & ~begin_scan) | scan_start;
    end
  end

  if (PLANES_PER_LANE == 2) begin : g_two_planes
    logic next_plane;

    // alternate between the two planes, first plane first
    always_ff @(posedge clk) begin
      if (rst) begin
        next_plane <= 1'b0;
      end else if (begin_scan != '0) begin
        next_plane <= ~next_plane;
      end
    end

    assign begin_scan[0] = idle & start_pending[0] & ~slice_busy[0] & ~next_plane;
    assign begin_scan[1] = idle & start_pending[1] & ~slice_busy[1] & next_plane;
  end else begin : g_one_plane
    assign begin_scan = idle & start_pending & ~slice_busy;
  end

  // Keep a plane active until its layer 255 has come back. The next plane
  // starts only then, which leaves stage 1 a free cycle for the closing step.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_active <= '0;
      scan_pointer <= 9'd0;
    end else begin
      scan_active <= (scan_active | begin_scan) & ~last_layer_taken;
      if (begin_scan != '0) begin
        scan_pointer <= 9'd0;
      end else if (scan_grant != '0) begin
        scan_pointer <= scan_pointer + 9'd1;
      end
    end
  end

  assign scan_read = scan_active & {PLANES_PER_LANE{~scan_pointer[8]}};

  // Returned layer data

  logic [63:0]  data_counts;
  logic [127:0] data_flags;
  logic [3:0]   data_fail;
  logic         data_plane;

  assign take = scan_data_valid & {PLANES_PER_LANE{~rst}};
  assign data_valid = take != '0;
  assign last_layer_taken = take & {PLANES_PER_LANE{data_layer == 8'd255}};
  assign data_plane = (PLANES_PER_LANE == 2) & take[PLANES_PER_LANE-1];
  assign data_counts = data_plane ? scan_counts[64*PLANES_PER_LANE-1 -: 64] : scan_counts[63:0];

  // count the layers as they come back
  always_ff @(posedge clk) begin
    if (rst) begin
      data_layer <= 8'd0;
    end else if (data_valid) begin
      data_layer <= data_layer + 8'd1;
    end
  end

  // zero the flags outside returned data
  always_comb begin
    data_flags = '0;
    for (int i = 0; i < PLANES_PER_LANE; i++) begin
      data_flags = data_flags | (scan_flags[128*i +: 128] & {128{take[i]}});
    end
  end

  // compare string counts with the layer threshold
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      data_fail[s] = data_valid & (data_counts[16*s +: 16] >= layer_threshold);
    end
  end

  // Stage 1 layer register

  logic         s1_valid;
  logic         s1_close;
  logic [3:0]   s1_fail;
  logic [127:0] s1_flags;
  logic [7:0]   s1_layer;
  logic [7:0]   s1_next;
  logic [7:0]   s1_match;
  logic         s1_pillar_enable;
  logic         s1_plane;
  logic         close_now;

  // Layer 256 is a closing step with no failures and no flags. It ends every
  // open run and leaves the run state clear for the next scan. Its layer
  // number has wrapped to 0, so the runs it closes end at layer 255.
  assign close_now = s1_valid & (s1_layer == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_close <= 1'b0;
    end else begin
      s1_valid <= data_valid | close_now;
      s1_close <= close_now;
    end
  end

  // s1_match is the first layer of a run that reaches the pillar threshold here
  always_ff @(posedge clk) begin
    s1_fail <= data_fail;
    s1_flags <= data_flags;
    s1_layer <= data_layer;
    s1_next <= data_valid ? data_layer + 8'd1 : 8'd0;
    s1_match <= data_layer - pillar_threshold + 8'd1;
    s1_pillar_enable <= pillar_threshold != 8'd0;
  end

  if (PLANES_PER_LANE == 2) begin : g_stage1_plane
    always_ff @(posedge clk) begin
      if (data_valid) begin
        s1_plane <= data_plane;
      end
    end
  end else begin : g_stage1_one_plane
    assign s1_plane = 1'b0;
  end

  // Stage 2 run and pillar state

  logic         run_clk;
  logic [3:0]   string_open;
  logic [3:0]   string_multi;
  logic [7:0]   string_first [4];
  logic [3:0]   string_end;
  logic         cross_open;
  logic [7:0]   cross_first;
  logic [3:0]   cross_mask;
  logic         cross_layer;
  logic         cross_end;
  logic [2:0]   fail_count;
  logic [7:0]   pillar_begin [128];
  logic [127:0] pillar_reached;
  logic [127:0] pillar_match;
  logic [127:0] pillar_start;
  logic [127:0] pillar_end;
  logic [3:0]   pillar_start_any;
  logic [3:0]   pillar_end_any;

  clock_gate run_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // find the ends of failing and cross-string runs
  assign string_end = string_open & ~s1_fail;
  assign fail_count = 3'(s1_fail[0]) + 3'(s1_fail[1]) + 3'(s1_fail[2]) + 3'(s1_fail[3]);
  assign cross_layer = (cross_strings != 3'd0) & (fail_count >= cross_strings);
  assign cross_end = cross_open & ~cross_layer;

  always_ff @(posedge run_clk) begin
    if (rst) begin
      string_open <= 4'd0;
      cross_open <= 1'b0;
    end else begin
      string_open <= s1_fail;
      cross_open <= cross_layer;
    end
  end

  always_ff @(posedge run_clk) begin
    string_multi <= string_open & s1_fail;
    for (int s = 0; s < 4; s++) begin
      if (!string_open[s]) begin
        string_first[s] <= s1_layer;
      end
    end
    if (!cross_open) begin
      cross_first <= s1_layer;
    end
    cross_mask <= (cross_open ? cross_mask : 4'd0) | s1_fail;
  end

  // Each sector keeps the first layer of its flagged run instead of a run
  // length. The run reaches the threshold where that layer equals s1_match.
  // The run state has no reset term. Flags read as zero from the first reset
  // edge, so the second edge clears it through the gated clocks.
  for (genvar k = 0; k < 128; k++) begin : g_sector
    logic       begin_clk;
    logic [7:0] first_layer;

    // load the next layer while the sector is not flagged
    clock_gate begin_gate (
      .clk         (clk),
      .enable      (s1_valid & ~s1_flags[k]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (begin_clk)
    );

    always_ff @(posedge begin_clk) begin
      first_layer <= s1_next;
    end

    assign pillar_begin[k] = first_layer;
  end

  always_comb begin
    for (int k = 0; k < 128; k++) begin
      pillar_match[k] = s1_pillar_enable & (pillar_begin[k] == s1_match);
    end
  end

  assign pillar_start = s1_flags & pillar_match;
  assign pillar_end = pillar_reached & ~s1_flags;

  always_ff @(posedge run_clk) begin
    pillar_reached <= s1_flags & (pillar_reached | pillar_match);
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pillar_start_any[s] = pillar_start[32*s +: 32] != 32'd0;
      pillar_end_any[s] = pillar_end[32*s +: 32] != 32'd0;
    end
  end

  // Queue the records found at this layer

  logic [12:0]  found_pending;
  logic [ENTRY_BITS-1:0] found_entry;
  logic [3:0]   found_count;
  logic         remap_hit;
  logic         entry_found;
  logic         entry_push;
  logic         entry_drop;
  logic         entry_pop;
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic [3:0]   entry_write;
  logic [3:0]   entry_clk;
  logic [ENTRY_BITS-1:0] entry [4];
  logic [12:0]  entry_pending [4];

  assign found_pending = {pillar_start_any, pillar_end_any, cross_end, string_end};
  assign found_entry = {s1_plane, s1_layer, string_multi,
                        string_first[3], string_first[2], string_first[1], string_first[0],
                        cross_first, cross_mask, pillar_end, pillar_start};
  assign entry_found = s1_valid & (found_pending != 13'd0);
  assign entry_push = entry_found & ~queue_count[2];
  assign entry_drop = entry_found & queue_count[2];

  // count the records of the entry
  always_comb begin
    found_count = 4'd0;
    for (int r = 0; r < 13; r++) begin
      found_count = found_count + 4'(found_pending[r]);
    end
  end

  // match the record kinds against the remap selection
  assign remap_hit = (remap_kinds[0] & ((string_end & ~string_multi) != 4'd0))
                   | (remap_kinds[1] & ((string_end & string_multi) != 4'd0))
                   | (remap_kinds[2] & cross_end)
                   | (remap_kinds[3] & (found_pending[12:5] != 8'd0));

  assign queue_count_next = queue_count + 3'(entry_push) - 3'(entry_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (entry_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (entry_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  // Entries are written through their own clock gate, so the 313 bits of
  // each entry need no load multiplexer.
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [ENTRY_BITS-1:0] stored;

    assign entry_write[e] = entry_push & (queue_tail == 2'(e));

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= found_entry;
    end

    assign entry[e] = stored;
  end

  // Record serializer

  logic [ENTRY_BITS-1:0] head_entry;
  logic         head_plane_bit;
  logic [7:0]   head_layer;
  logic [3:0]   head_multi;
  logic [31:0]  head_first;
  logic [7:0]   head_cross_first;
  logic [3:0]   head_cross_mask;
  logic [127:0] head_pillar_end;
  logic [127:0] head_pillar_start;
  logic [12:0]  head_pending;
  logic [12:0]  send_select;
  logic [12:0]  head_remaining;
  logic [7:0]   last_layer;
  logic [1:0]   head_plane;
  logic [63:0]  entry_record;
  logic [63:0]  summary_record;
  logic         send_ready;
  logic         send_entry;
  logic         send_summary;
  logic         summary_ready;
  logic         rec_summary;

  assign head_entry = entry[queue_head];
  assign {head_plane_bit, head_layer, head_multi, head_first, head_cross_first, head_cross_mask,
          head_pillar_end, head_pillar_start} = head_entry;
  assign head_pending = entry_pending[queue_head];
  assign send_select = head_pending & (~head_pending + 13'd1);
  assign head_remaining = head_pending & ~send_select;
  assign last_layer = head_layer - 8'd1;
  assign head_plane = 2'(FIRST_PLANE) + {1'b0, head_plane_bit};

  // build the selected record of the head entry
  always_comb begin
    entry_record = 64'd0;
    for (int s = 0; s < 4; s++) begin
      entry_record = entry_record | ({64{send_select[s]}}
                   & {2'b00, head_multi[s], ~head_multi[s], 10'd0, 2'(s),
                      head_first[8*s +: 8], last_layer, 32'd0});
    end
    entry_record = entry_record | ({64{send_select[4]}}
                 & {4'h3, 12'd0, head_cross_first, last_layer, head_cross_mask, 28'd0});
    for (int s = 0; s < 4; s++) begin
      entry_record = entry_record | ({64{send_select[5+s]}}
                   & {4'h5, 10'd0, 2'(s), last_layer, 8'd0, head_pillar_end[32*s +: 32]});
    end
    for (int s = 0; s < 4; s++) begin
      entry_record = entry_record | ({64{send_select[9+s]}}
                   & {4'h4, 10'd0, 2'(s), head_layer, 8'd0, head_pillar_start[32*s +: 32]});
    end
    entry_record[59:50] = {head_plane, scan_step};
  end

  // clear each record as it leaves, and pop the entry with its last record
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (entry_write[e]) begin
        entry_pending[e] <= found_pending;
      end else if (send_entry && queue_head == 2'(e)) begin
        entry_pending[e] <= head_remaining;
      end
    end
  end

  assign send_ready = ~rec_valid | rec_ready;
  assign send_summary = send_ready & summary_ready;
  assign send_entry = send_ready & ~summary_ready & (queue_count != 3'd0);
  assign entry_pop = send_entry & (head_remaining == 13'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (send_ready) begin
      rec_valid <= summary_ready | (queue_count != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (send_summary) begin
      rec_data <= summary_record;
      rec_summary <= 1'b1;
    end else if (send_entry) begin
      rec_data <= entry_record;
      rec_summary <= 1'b0;
    end
  end

  // Step summary

  logic         found_close;
  logic         found_hit;
  logic [3:0]   sent_count;
  logic [7:0]   records_sent;
  logic [7:0]   records_lost;
  logic         remap_flagged;
  logic [8:0]   sent_sum;
  logic [8:0]   lost_sum;
  logic         summary_write;
  logic         summary_plane;
  logic         summary_slot;

  logic [PLANES_PER_LANE-1:0] slot_write;
  logic [PLANES_PER_LANE-1:0] slot_ready;
  logic [PLANES_PER_LANE-1:0] slot_valid;
  logic [PLANES_PER_LANE-1:0] slot_flagged;
  logic [2:0]   slot_ahead [PLANES_PER_LANE];
  logic [9:0]   slot_cycles [PLANES_PER_LANE];
  logic [7:0]   slot_sent [PLANES_PER_LANE];
  logic [7:0]   slot_lost [PLANES_PER_LANE];

  // register what the layer added to the counts
  always_ff @(posedge clk) begin
    if (rst) begin
      found_close <= 1'b0;
      found_hit <= 1'b0;
      sent_count <= 4'd0;
      records_dropped <= 1'b0;
      records_dropped_count <= 4'd0;
    end else begin
      found_close <= s1_close;
      found_hit <= entry_found & remap_hit;
      sent_count <= entry_push ? found_count : 4'd0;
      records_dropped <= entry_drop;
      records_dropped_count <= entry_drop ? found_count : 4'd0;
    end
  end

  assign sent_sum = {1'b0, records_sent} + 9'(sent_count);
  assign lost_sum = {1'b0, records_lost} + 9'(records_dropped_count);

  // count records per plane scan, saturating at 255
  always_ff @(posedge clk) begin
    if (rst || summary_write) begin
      records_sent <= 8'd0;
      records_lost <= 8'd0;
      remap_flagged <= 1'b0;
    end else begin
      records_sent <= sent_sum[8] ? 8'hff : sent_sum[7:0];
      records_lost <= lost_sum[8] ? 8'hff : lost_sum[7:0];
      remap_flagged <= remap_flagged | found_hit;
    end
  end

  // write the summary once the closing step's records are counted
  always_ff @(posedge clk) begin
    if (rst) begin
      summary_write <= 1'b0;
    end else begin
      summary_write <= found_close;
    end
  end

  // Each plane has its own slot, so that the second plane's summary never
  // waits for the first one to leave and the scan time stays independent of
  // the link. slot_ahead counts the entries queued before the summary.
  for (genvar i = 0; i < PLANES_PER_LANE; i++) begin : g_slot
    assign slot_write[i] = summary_write & (summary_plane == 1'(i));
    assign slot_ready[i] = slot_valid[i] & (slot_ahead[i] == 3'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[i] <= 1'b0;
        slot_ahead[i] <= 3'd0;
      end else begin
        slot_valid[i] <= (slot_valid[i] & ~(send_summary & (summary_slot == 1'(i)))) | slot_write[i];
        if (slot_write[i]) begin
          slot_ahead[i] <= queue_count_next;
        end else if (entry_pop && slot_ahead[i] != 3'd0) begin
          slot_ahead[i] <= slot_ahead[i] - 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (slot_write[i]) begin
        slot_cycles[i] <= step_cycles;
        slot_sent[i] <= records_sent;
        slot_lost[i] <= records_lost;
        slot_flagged[i] <= remap_flagged;
      end
    end
  end

  // send the first plane's summary first when both are ready
  if (PLANES_PER_LANE == 2) begin : g_summary_two_planes
    always_ff @(posedge clk) begin
      if (s1_close) begin
        summary_plane <= s1_plane;
      end
    end

    assign summary_slot = ~slot_ready[0];
  end else begin : g_summary_one_plane
    assign summary_plane = 1'b0;
    assign summary_slot = 1'b0;
  end

  assign summary_ready = slot_ready != '0;
  assign summary_record = {4'h6, 2'(FIRST_PLANE) + {1'b0, summary_slot}, scan_step,
                           slot_cycles[summary_slot], slot_sent[summary_slot],
                           slot_lost[summary_slot], slot_flagged[summary_slot], scan_last, 22'd0};

  // Plane feedback

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_done <= '0;
      scan_flagged <= '0;
    end else begin
      scan_done <= slot_write;
      scan_flagged <= slot_write & {PLANES_PER_LANE{remap_flagged}};
    end
  end

  if (PLANES_PER_LANE == 2) begin : g_sent_two_planes
    assign summary_sent[0] = rec_valid & rec_ready & rec_summary & (rec_data[58] == 1'(FIRST_PLANE));
    assign summary_sent[1] = rec_valid & rec_ready & rec_summary & (rec_data[58] != 1'(FIRST_PLANE));
  end else begin : g_sent_one_plane
    assign summary_sent = rec_valid & rec_ready & rec_summary;
  end

endmodule

// Staging buffer and packet parser

module mmse_stage
  import mmse_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [383:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         slot_strobe,
  output logic         ring_ce,
  output logic         ring_we,
  output logic [7:0]   ring_addr,
  output logic [255:0] ring_wdata_lo,
  output logic [255:0] ring_wdata_hi,
  output logic         ring_rd_valid,
  input  logic         ring_rd_req,
  input  logic [7:0]   ring_rd_addr,
  output logic         ring_rd_grant,
  input  logic [8:0]   ring_head,
  output logic [8:0]   ring_tail,
  output logic         group_valid,
  output logic [6:0]   group_len,
  input  logic         group_pop,
  input  logic         bypass_ready,
  output logic         bypass_valid,
  output logic [3:0]   bypass_subband,
  output logic         bypass_out_of_range,
  output logic         bypass_tlast,
  output logic [383:0] bypass_data
);

  // Hold input beats in a two-entry skid behind a registered ready
  logic [1:0]   skid_strobes [2];
  logic         skid_marks [2];
  logic [1:0]   skid_count;
  logic         skid_write_ptr;
  logic         skid_read_ptr;
  logic         ready_q;
  logic [1:0]   strobes_pending;
  logic [1:0]   strobes_left;
  logic         accept;
  logic         pop;
  logic         marker_alone;
  logic         strobe_marker;
  logic         mark_marker;
  logic         marker_now;
  logic [1:0]   skid_count_next;

  assign s_axis_tready = ready_q & ~rst;
  assign accept = s_axis_tvalid & s_axis_tready;

  // Gate each skid entry's clock by its write
  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic         entry_clk;
    logic [387:0] beat;

    mmse_clock_gate u_gate (
      .clk     (clk),
      .en      ((accept & (skid_write_ptr == 1'(entry))) | rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

  // Count the strobes ahead of each beat, and count one down as each slot marker is written.
  // Strobes that meet no accepted beat wait in a count, so that none is lost while the input
  // is held off. The slot mode is known only at the head, so strobes are counted in both modes,
  // and each beat's slot mark flag is decoded here to keep it off the head's path.
  assign strobes_left = strobes_pending - 2'(marker_alone);

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_strobes[skid_write_ptr] <= ((strobes_left == 2'd3) & slot_strobe) ? 2'd3 : strobes_left + 2'(slot_strobe);
      skid_marks[skid_write_ptr] <= s_axis_tuser == 3'd5;
    end
    if (strobe_marker) begin
      skid_strobes[skid_read_ptr] <= skid_strobes[skid_read_ptr] - 2'd1;
    end
  end

  assign skid_count_next = skid_count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      ready_q <= 1'b1;
      strobes_pending <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
      skid_write_ptr <= skid_write_ptr ^ accept;
      skid_read_ptr <= skid_read_ptr ^ pop;
      ready_q <= skid_count_next < 2'd2;
      if (accept) begin
        strobes_pending <= 2'd0;
      end else if ((strobes_left != 2'd3) | ~slot_strobe) begin
        strobes_pending <= strobes_left + 2'(slot_strobe);
      end else begin
        strobes_pending <= 2'd3;
      end
    end
  end

  // Read the head of the skid
  logic         head_valid;
  logic [383:0] head_data;
  logic [2:0]   head_kind;
  logic         head_last;
  logic         head_strobe;
  logic         head_mark;

  assign head_valid = skid_count != 2'd0;
  assign {head_last, head_kind, head_data} = skid_read_ptr ? g_skid[1].beat : g_skid[0].beat;
  assign head_strobe = skid_strobes[skid_read_ptr] != 2'd0;
  assign head_mark = skid_marks[skid_read_ptr];

  // Take complete configuration packets into the shadow registers
  logic         shadow_load;
  logic [7:0]   shadow_start;
  logic [7:0]   shadow_count;
  logic [7:0]   shadow_mask;
  logic [4:0]   shadow_gain;
  logic         shadow_marks;
  logic [383:0] shadow_lambda;
  logic [29:0]  packet_first;
  logic [1:0]   packet_beats;
  logic         shadow_clk;

  mmse_clock_gate u_shadow_gate (
    .clk     (clk),
    .en      (shadow_load | rst),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_start <= 8'd0;
      shadow_count <= 8'd144;
      shadow_mask <= 8'hff;
      shadow_gain <= 5'd0;
      shadow_marks <= 1'b0;
      shadow_lambda <= '0;
    end else begin
      shadow_start <= packet_first[7:0];
      shadow_count <= packet_first[15:8];
      shadow_mask <= packet_first[23:16];
      shadow_gain <= packet_first[28:24];
      shadow_marks <= packet_first[29];
      shadow_lambda <= head_data;
    end
  end

  // Count the active layers of the shadow mask
  logic [3:0] active_layers;

  always_comb begin
    active_layers = 4'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      active_layers = active_layers + 4'(shadow_mask[bit_index]);
    end
  end

  // Switch the parser's configuration and slot mode at each slot start
  logic [10:0]  range_len;
  logic [3:0]   subband_count;
  logic [7:0]   parse_mask;
  logic [3:0]   layer_count;
  logic         mark_mode;
  logic         config_clk;

  mmse_clock_gate u_config_gate (
    .clk     (clk),
    .en      (marker_now | rst),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      range_len <= 11'd1728;
      subband_count <= 4'd12;
      parse_mask <= 8'hff;
      layer_count <= 4'd8;
      mark_mode <= 1'b0;
    end else begin
      range_len <= 11'(12 * shadow_count);
      subband_count <= 4'((shadow_count + 8'd11) / 8'd12);
      parse_mask <= shadow_mask;
      layer_count <= active_layers;
      mark_mode <= shadow_marks;
    end
  end

  // Track the ring and group FIFO occupancy
  logic [8:0] tail;
  logic [8:0] ring_used;
  logic       ring_full;
  logic       ring_empty;
  logic [6:0] fifo_len [4];
  logic [2:0] fifo_count;
  logic [1:0] fifo_write_ptr;
  logic [1:0] fifo_read_ptr;
  logic       fifo_full;
  logic       group_open;
  logic [6:0] open_len;

  assign ring_used = tail - ring_head;
  assign ring_full = ring_used[8];
  assign ring_empty = ring_used == 9'd0;
  assign fifo_full = fifo_count[2];
  assign ring_tail = tail;

  // Decode the head item
  logic        stall;
  logic        beat_now;
  logic        is_data;
  logic        is_acc_kind;
  logic        is_column;
  logic        is_config;
  logic [10:0] re_count;
  logic [7:0]  re_in_subband;
  logic [3:0]  re_subband;
  logic        in_range;
  logic        accumulate;
  logic        group_ends;
  logic        close_group;
  logic        push_group;
  logic [6:0]  push_len;
  logic        write_entry;
  logic [255:0] entry_lo;
  logic [255:0] entry_hi;
  tags_t       tags;

  // Stall every DMRS or SRS beat while the group FIFO is full, so that no group opens then. A
  // group of one sample opens and closes on the same beat and would push into the full FIFO.
  assign stall = ring_full | (fifo_full & head_valid & is_acc_kind);

  // Start a slot at a strobe in strobe mode, or in place of a slot mark in mark mode.
  // Strobes at the head are skipped in mark mode, and a mark is dropped in strobe mode.
  assign marker_alone = ~head_valid & (strobes_pending != 2'd0) & ~mark_mode & ~stall;
  assign strobe_marker = head_valid & head_strobe & ~mark_mode & ~stall;
  assign mark_marker = head_valid & head_mark & mark_mode & ~stall;
  assign marker_now = marker_alone | strobe_marker | mark_marker;
  assign beat_now = head_valid & ~(head_strobe & ~mark_mode) & ~(head_mark & mark_mode) & ~stall;

  assign is_data = head_kind == 3'd0;
  assign is_acc_kind = (head_kind == 3'd1) | (head_kind == 3'd2);
  assign is_column = head_kind == 3'd3;
  assign is_config = head_kind == 3'd4;

  assign in_range = re_count < range_len;
  assign accumulate = is_acc_kind & in_range & ~re_count[0];
  assign group_ends = head_last | (re_in_subband == 8'd142) | (re_count == range_len - 11'd2);

  // Place the column in its block
  logic [3:0] column_subband;
  logic [2:0] column_index;
  logic       block_ignore;
  logic       block_bad;
  logic       column_write;
  logic       column_last;
  logic       block_complete;
  logic [2:0] column_layer;

  assign block_bad = (layer_count == 4'd0) | (column_subband >= subband_count);
  assign column_last = 4'(column_index) == layer_count - 4'd1;
  assign block_complete = column_last & (column_subband == subband_count - 4'd1);

  // Find the layer of the n-th active bit
  always_comb begin
    int seen;
    seen = 0;
    column_layer = 3'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (parse_mask[bit_index]) begin
        if (seen == int'(column_index)) begin
          column_layer = 3'(bit_index);
        end
        seen = seen + 1;
      end
    end
  end

  assign column_write = beat_now & is_column & ~block_ignore;

  // Close the open group before anything else enters the ring, and at any symbol end
  always_comb begin
    close_group = 1'b0;
    push_group = 1'b0;
    push_len = open_len;
    if (marker_now) begin
      close_group = group_open;
    end else if (beat_now) begin
      if (accumulate) begin
        push_len = open_len + 7'd1;
        close_group = group_ends;
      end else if (is_data | is_column) begin
        close_group = group_open;
      end else if (head_kind <= 3'd4) begin
        close_group = group_open & head_last;
      end
    end
    push_group = close_group & (group_open | (beat_now & accumulate));
  end

  // Build the ring entry
  always_comb begin
    tags = '0;
    tags.tlast = head_last;
    tags.subband = re_subband;
    tags.out_of_range = ~in_range;
    entry_lo = {64'd0, head_data[191:0]};
    entry_hi = {64'd0, head_data[383:192]};
    write_entry = 1'b0;
    bypass_valid = 1'b0;
    if (marker_now) begin
      tags = '0;
      tags.kind = KIND_MARKER;
      tags.prb_start = shadow_start;
      tags.prb_count = shadow_count;
      tags.mask = shadow_mask;
      tags.gain = shadow_gain;
      entry_lo[191:0] = shadow_lambda[191:0];
      entry_hi[191:0] = shadow_lambda[383:192];
      write_entry = 1'b1;
    end else if (beat_now & is_data) begin
      tags.kind = KIND_DATA;
      bypass_valid = bypass_ready & ring_empty;
      write_entry = ~bypass_valid;
    end else if (beat_now & accumulate) begin
      tags.kind = KIND_ACC;
      write_entry = 1'b1;
    end else if (column_write) begin
      tags.kind = KIND_COLUMN;
      tags.subband = column_subband;
      tags.layer = column_layer;
      if (block_bad) begin
        tags.forget = 1'b1;
      end else begin
        tags.column_last = column_last;
        tags.forget = head_last & ~block_complete;
      end
      write_entry = 1'b1;
    end
    entry_lo[255:192] = tags;
  end

  assign bypass_subband = re_subband;
  assign bypass_out_of_range = ~in_range;
  assign bypass_tlast = head_last;
  assign bypass_data = head_data;

  assign pop = beat_now | mark_marker;
  assign shadow_load = beat_now & is_config & head_last & (packet_beats == 2'd1)
                       & (packet_first[15:8] != 8'd0) & (packet_first[15:8] <= 8'd144);

  // Count the configuration packet beats
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_beats <= 2'd0;
    end else if (beat_now & is_config) begin
      if (head_last) begin
        packet_beats <= 2'd0;
      end else if (packet_beats != 2'd3) begin
        packet_beats <= packet_beats + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_now & is_config & (packet_beats == 2'd0)) begin
      packet_first <= head_data[29:0];
    end
  end

  // Count REs
  always_ff @(posedge clk) begin
    if (rst) begin
      re_count <= 11'd0;
      re_in_subband <= 8'd0;
      re_subband <= 4'd0;
    end else if (marker_now | (beat_now & head_last & (head_kind <= 3'd4))) begin
      re_count <= 11'd0;
      re_in_subband <= 8'd0;
      re_subband <= 4'd0;
    end else if (beat_now & (is_data | is_acc_kind) & (re_count != 11'h7ff)) begin
      re_count <= re_count + 11'd1;
      if (re_in_subband == 8'd143) begin
        re_in_subband <= 8'd0;
        re_subband <= re_subband + 4'd1;
      end else begin
        re_in_subband <= re_in_subband + 8'd1;
      end
    end
  end

  // Count the columns of a block
  always_ff @(posedge clk) begin
    if (rst | marker_now) begin
      column_subband <= 4'd0;
      column_index <= 3'd0;
      block_ignore <= 1'b0;
    end else if (beat_now & is_column) begin
      if (head_last) begin
        column_subband <= 4'd0;
        column_index <= 3'd0;
        block_ignore <= 1'b0;
      end else if (~block_ignore) begin
        if (block_bad) begin
          block_ignore <= 1'b1;
        end else if (column_last) begin
          column_index <= 3'd0;
          column_subband <= column_subband + 4'd1;
        end else begin
          column_index <= column_index + 3'd1;
        end
      end
    end
  end

  // Grow the open DMRS or SRS group
  always_ff @(posedge clk) begin
    if (rst) begin
      group_open <= 1'b0;
      open_len <= 7'd0;
    end else if (beat_now & accumulate & ~group_ends) begin
      group_open <= 1'b1;
      open_len <= open_len + 7'd1;
    end else if (close_group) begin
      group_open <= 1'b0;
      open_len <= 7'd0;
    end
  end

  // Queue the group lengths
  always_ff @(posedge clk) begin
    if (push_group) begin
      fifo_len[fifo_write_ptr] <= push_len;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= 3'd0;
      fifo_write_ptr <= 2'd0;
      fifo_read_ptr <= 2'd0;
    end else begin
      fifo_count <= fifo_count + 3'(push_group) - 3'(group_pop);
      fifo_write_ptr <= fifo_write_ptr + 2'(push_group);
      fifo_read_ptr <= fifo_read_ptr + 2'(group_pop);
    end
  end

  assign group_valid = fifo_count != 3'd0;
  assign group_len = fifo_len[fifo_read_ptr];

  // Ring port: an arriving write wins, a read waits
  logic port_read;

  assign ring_rd_grant = ring_rd_req & ~write_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= 9'd0;
      ring_ce <= 1'b0;
      ring_we <= 1'b0;
      port_read <= 1'b0;
      ring_rd_valid <= 1'b0;
    end else begin
      tail <= tail + 9'(write_entry);
      ring_ce <= write_entry | ring_rd_req;
      ring_we <= write_entry;
      port_read <= ring_rd_grant;
      ring_rd_valid <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    ring_addr <= write_entry ? tail[7:0] : ring_rd_addr;
  end

  // Gate the write data by the write
  logic write_clk;

  mmse_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_entry | rst),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ring_wdata_lo <= entry_lo;
    ring_wdata_hi <= entry_hi;
  end

endmodule

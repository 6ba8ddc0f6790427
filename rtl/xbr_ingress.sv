// Receive side of one port: decode, routing, virtual output queues and reads.
module xbr_ingress
  import xbr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LINK RECEIVE
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  output logic        rx_credit,
  output logic        link_ready,

  // ROUTING TABLE READ
  output logic [6:0]  route_chan,
  input  logic        route_valid,
  input  logic [6:0]  route_out_chan,

  // TOWARD THE CROSSBAR
  output logic        xb_valid,
  output logic        xb_last,
  output logic [2:0]  xb_dest,
  output logic [63:0] xb_data,

  // MATCHER
  output logic [7:0]  req,
  output logic        end_valid,
  output logic [4:0]  end_left,
  input  logic        book,
  input  logic [2:0]  book_voq,
  input  logic        go,
  input  logic [2:0]  go_voq,

  // CLOCK STOP STATUS
  output logic        ing_stop,
  output logic [7:0]  voq_busy,
  input  logic [9:0]  ing_threshold,     // from a tile register

  // EVENT COUNTS
  output logic        overrun_event,
  output logic        unrouted_event
);

  // INPUT REGISTER
  logic        in_valid;
  logic [63:0] in_data;

  // RECEIVED MESSAGE
  logic        rx_inside;          // header taken, payload still to come
  logic [3:0]  rx_left;            // payload flits still to come
  logic [2:0]  rx_voq;
  logic        rx_drop;            // rest of the message is dropped
  logic        rx_drop_counted;    // and counted as overrun
  logic [3:0]  rx_kept;            // payload flits stored so far
  logic [5:0]  rx_header_slot;

  // DECODE REGISTER
  logic        dec_valid;
  logic        dec_write;
  logic        dec_rewrite;        // header length rewrite after an overrun
  logic        dec_header;
  logic [2:0]  dec_voq;
  logic [5:0]  dec_slot;
  logic [63:0] dec_data;

  // QUEUE STATE
  logic [7:0][5:0] write_ptr;
  logic [7:0][5:0] read_ptr;
  logic [7:0][6:0] occupancy;      // slots written and not yet freed
  logic [7:0][6:0] unbooked;       // messages not yet booked
  logic [7:0]      filled;         // region holds a flit
  logic [7:0]      filled_two;     // region holds two flits or more
  logic [9:0]      total;
  logic [3:0]      credits;        // returned, less flits taken before this edge

  // GRANT INPUT REGISTER
  logic        go_q;
  logic [2:0]  go_voq_q;
  logic        book_q;
  logic [2:0]  book_voq_q;

  // READ SEQUENCER
  logic        seq_active;
  logic [2:0]  seq_voq;
  logic [4:0]  seq_reads;          // flits read, the early one included
  logic [3:0]  seq_length;
  logic        seq_length_known;
  logic        seq_announced;
  logic        seq_announced_old;

  // READ PIPELINE
  logic        read_pending;
  logic [3:0]  read_pending_index;
  logic [2:0]  read_pending_voq;
  logic        dout_valid;
  logic [3:0]  dout_index;
  logic [2:0]  dout_voq;
  logic [63:0] dout_data;
  logic [63:0] buffer_data;

  // DECODE SIGNALS
  logic        header;
  logic [2:0]  voq;
  logic        full;
  logic        take_write;
  logic        take_rewrite;
  logic        count_overrun;
  logic        count_unrouted;
  logic [2:0]  header_dest;
  logic [3:0]  header_length;
  logic [63:0] write_data;
  logic        inside_next;

  // READ SIGNALS
  logic [3:0]  dout_length;
  logic        header_at_dout;
  logic [3:0]  length_now;
  logic        length_known;
  logic        squash;
  logic        early_pending;
  logic [4:0]  reads_now;
  logic        more;
  logic [2:0]  voq_sel;
  logic [6:0]  unread;
  logic        readable;
  logic        read_now;
  logic        start;
  logic        commit;
  logic        early_commit;
  logic [4:0]  reads_after;
  logic [4:0]  left_after;
  logic        done_after;
  logic        announce;

  // QUEUE UPDATE SIGNALS
  logic [7:0][6:0] occupancy_next;
  logic [7:0][6:0] unbooked_next;
  logic [1:0]      freed;
  logic [1:0]      freed_q;
  logic [3:0]      outstanding;
  logic            room;
  logic            give;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
      in_valid   <= 1'b0;
    end else begin
      link_ready <= 1'b1;
      in_valid   <= rx_valid && link_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rx_data;
  end

  // CREDIT RETURN
  // The count includes the flit in the input register, so it stands for the
  // outstanding credits plus that register. A flit sent without credit must
  // not wrap it, so the outstanding part stops at zero.
  always_comb begin
    outstanding = (credits == 4'd0) ? 4'd0 : (credits - 4'(in_valid));
    room        = 1'b1;
    for (int v = 0; v < 8; v++) begin
      if ((7'(VOQ_SLOTS) - occupancy[v]) <= (7'(credits) + 7'(dec_valid))) begin
        room = 1'b0;
      end
    end
    give = link_ready && (outstanding < 4'd8) && room;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits   <= '0;
      rx_credit <= 1'b0;
    end else begin
      credits   <= outstanding + 4'(give);
      rx_credit <= give;
    end
  end

  // HEADER DECODE
  assign header_dest   = in_data[HDR_DEST_LSB +: 3];
  assign header_length = in_data[HDR_LEN_LSB +: 4];
  assign route_chan    = in_data[HDR_CHAN_LSB +: CHAN_BITS];

  always_comb begin
    header         = !rx_inside;
    voq            = header ? header_dest : rx_voq;
    full           = (occupancy[voq] + 7'(dec_write && (dec_voq == voq))) >= 7'(VOQ_SLOTS);
    take_write     = 1'b0;
    take_rewrite   = 1'b0;
    count_overrun  = 1'b0;
    count_unrouted = 1'b0;
    if (in_valid) begin
      if (header) begin
        if (!route_valid) begin
          count_unrouted = 1'b1;
        end else if (full) begin
          count_overrun = 1'b1;
        end else begin
          take_write = 1'b1;
        end
      end else if (rx_drop) begin
        count_overrun = rx_drop_counted;
      end else if (full) begin
        count_overrun = 1'b1;
        take_rewrite  = 1'b1;
      end else begin
        take_write = 1'b1;
      end
    end
  end

  // A length rewrite writes only the length field, so the kept payload count
  // is placed there.
  always_comb begin
    write_data = in_data;
    if (header) begin
      write_data[HDR_CHAN_LSB +: CHAN_BITS] = route_out_chan;
    end
    if (take_rewrite) begin
      write_data[HDR_LEN_LSB +: 4] = rx_kept;
    end
  end

  // RECEIVED MESSAGE STATE
  always_comb begin
    inside_next = rx_inside;
    if (in_valid) begin
      inside_next = header ? (header_length != 4'd0) : (rx_left != 4'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_inside       <= 1'b0;
      rx_left         <= '0;
      rx_voq          <= '0;
      rx_drop         <= 1'b0;
      rx_drop_counted <= 1'b0;
      rx_kept         <= '0;
      rx_header_slot  <= '0;
    end else if (in_valid) begin
      rx_inside <= inside_next;
      if (header) begin
        rx_left         <= header_length;
        rx_voq          <= header_dest;
        rx_drop         <= !take_write;
        rx_drop_counted <= count_overrun;
        rx_kept         <= '0;
        rx_header_slot  <= write_ptr[voq];
      end else begin
        rx_left <= rx_left - 4'd1;
        if (take_rewrite) begin
          rx_drop         <= 1'b1;
          rx_drop_counted <= 1'b1;
        end
        if (take_write) begin
          rx_kept <= rx_kept + 4'd1;
        end
      end
    end
  end

  // DECODE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid      <= 1'b0;
      dec_write      <= 1'b0;
      dec_rewrite    <= 1'b0;
      dec_header     <= 1'b0;
      dec_voq        <= '0;
      dec_slot       <= '0;
      overrun_event  <= 1'b0;
      unrouted_event <= 1'b0;
    end else begin
      dec_valid      <= in_valid;
      dec_write      <= take_write;
      dec_rewrite    <= take_rewrite;
      dec_header     <= take_write && header;
      dec_voq        <= voq;
      dec_slot       <= take_rewrite ? rx_header_slot : write_ptr[voq];
      overrun_event  <= count_overrun;
      unrouted_event <= count_unrouted;
    end
  end

  always_ff @(posedge clk) begin
    dec_data <= write_data;
  end

  // WRITE POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (take_write) begin
      write_ptr[voq] <= write_ptr[voq] + 6'd1;
    end
  end

  // GRANT INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_q       <= 1'b0;
      go_voq_q   <= '0;
      book_q     <= 1'b0;
      book_voq_q <= '0;
    end else begin
      go_q       <= go;
      go_voq_q   <= go_voq;
      book_q     <= book;
      book_voq_q <= book_voq;
    end
  end

  // READ CONTROL
  // The length of a message is known only once its header sits in the read
  // data register. The read right after the header is therefore issued early,
  // and squashed and its pointer step undone if the header has no payload.
  // That early slot is freed only once the length confirms it.
  assign dout_length = dout_data[HDR_LEN_LSB +: 4];

  always_comb begin
    header_at_dout = dout_valid && (dout_index == 4'd0);
    length_known = seq_active && (seq_length_known || header_at_dout);
    length_now   = header_at_dout ? dout_length : seq_length;
    early_pending    = header_at_dout && read_pending;
    squash       = early_pending && (dout_length == 4'd0);
    reads_now    = seq_reads - 5'(squash);
    more         = !length_known || (reads_now <= 5'(length_now));
    voq_sel      = seq_active ? seq_voq : go_voq_q;
    unread       = occupancy[voq_sel] - 7'(early_pending);
    readable     = early_pending ? filled_two[voq_sel] : filled[voq_sel];
    read_now     = go_q && readable && (!seq_active || more);
    start        = read_now && !seq_active;
    commit       = read_now && (start || length_known);
    early_commit  = early_pending && !squash;
    reads_after  = start ? 5'd1 : (reads_now + 5'(read_now));
    left_after   = 5'(length_now) + 5'd1 - reads_after;
    done_after   = length_known && (left_after == 5'd0);
    announce     = length_known && !seq_announced && ((unread - 7'(read_now)) >= 7'(left_after));
  end

  // READ SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active        <= 1'b0;
      seq_voq           <= '0;
      seq_reads         <= '0;
      seq_length        <= '0;
      seq_length_known  <= 1'b0;
      seq_announced     <= 1'b0;
      seq_announced_old <= 1'b0;
    end else if (start) begin
      seq_active        <= 1'b1;
      seq_voq           <= go_voq_q;
      seq_reads         <= 5'd1;
      seq_length_known  <= 1'b0;
      seq_announced     <= 1'b0;
      seq_announced_old <= 1'b0;
    end else if (seq_active) begin
      seq_reads         <= reads_after;
      seq_announced_old <= seq_announced;
      if (header_at_dout) begin
        seq_length       <= dout_length;
        seq_length_known <= 1'b1;
      end
      if (announce) begin
        seq_announced <= 1'b1;
      end
      // Strobes sent before the spine saw the announcement may still arrive,
      // so the message is closed only from the second cycle after it.
      if (seq_announced_old && done_after) begin
        seq_active <= 1'b0;
      end
    end
  end

  // READ POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        if (read_now && (voq_sel == 3'(v))) begin
          read_ptr[v] <= read_ptr[v] + 6'd1;
        end else if (squash && (seq_voq == 3'(v))) begin
          read_ptr[v] <= read_ptr[v] - 6'd1;
        end
      end
    end
  end

  // OCCUPANCY AND REQUESTS
  always_comb begin
    freed = 2'(commit) + 2'(early_commit);
    for (int v = 0; v < 8; v++) begin
      occupancy_next[v] = occupancy[v];
      unbooked_next[v]  = unbooked[v];
      if (dec_write && (dec_voq == 3'(v))) begin
        occupancy_next[v] = occupancy_next[v] + 7'd1;
      end
      if (voq_sel == 3'(v)) begin
        occupancy_next[v] = occupancy_next[v] - 7'(freed);
      end
      if (dec_header && (dec_voq == 3'(v))) begin
        unbooked_next[v] = unbooked_next[v] + 7'd1;
      end
      if (book_q && (book_voq_q == 3'(v))) begin
        unbooked_next[v] = unbooked_next[v] - 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy  <= '0;
      filled     <= '0;
      filled_two <= '0;
      unbooked   <= '0;
      req        <= '0;
    end else begin
      occupancy <= occupancy_next;
      unbooked  <= unbooked_next;
      for (int v = 0; v < 8; v++) begin
        filled[v]     <= occupancy_next[v] != 7'd0;
        filled_two[v] <= occupancy_next[v] > 7'd1;
        req[v]        <= unbooked_next[v] != 7'd0;
      end
    end
  end

  // CLOCK STOP STATUS
  // These run a cycle behind the queues, which the clock stop allows, to keep
  // the port total off the read decision path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_q  <= '0;
      total    <= '0;
      voq_busy <= '0;
      ing_stop <= 1'b0;
    end else begin
      freed_q  <= freed;
      total    <= total + 10'(dec_write) - 10'(freed_q);
      ing_stop <= (total > ing_threshold) && !inside_next;
      for (int v = 0; v < 8; v++) begin
        voq_busy[v] <= occupancy[v] != 7'd0;
      end
    end
  end

  // BUFFER
  // Accesses are held off during scan shift so that random shift data never
  // reads and writes one word in the same cycle.
  xbr_voq_buffer u_buffer (
    .clk               (clk),
    .write_enable      ((dec_write || dec_rewrite) && !scan_en),
    .write_length_only (dec_rewrite),
    .write_addr        ({dec_voq, dec_slot}),
    .write_data        (dec_data),
    .read_enable       (read_now && !scan_en),
    .read_addr         ({voq_sel, read_ptr[voq_sel]}),
    .read_data         (buffer_data)
  );

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending       <= 1'b0;
      read_pending_index <= '0;
      read_pending_voq   <= '0;
      dout_valid           <= 1'b0;
      dout_index           <= '0;
      dout_voq             <= '0;
    end else begin
      read_pending       <= read_now;
      read_pending_index <= start ? 4'd0 : reads_now[3:0];
      read_pending_voq   <= voq_sel;
      dout_valid           <= read_pending && !squash;
      dout_index           <= read_pending_index;
      dout_voq             <= read_pending_voq;
    end
  end

  // Read data register, placed at the macro outputs.
  always_ff @(posedge clk) begin
    dout_data <= buffer_data;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xb_valid  <= 1'b0;
      xb_last   <= 1'b0;
      xb_dest   <= '0;
      end_valid <= 1'b0;
      end_left  <= '0;
    end else begin
      xb_valid  <= dout_valid;
      xb_last   <= dout_index == ((dout_index == 4'd0) ? dout_length : seq_length);
      xb_dest   <= dout_voq;
      end_valid <= announce;
      end_left  <= left_after;
    end
  end

  always_ff @(posedge clk) begin
    xb_data <= dout_data;
  end

  // CHECKS
  // A simulation that starts from random register values holds garbage until
  // the reset has reached this unit, so the checks wait until a clock edge has
  // seen it asserted. The flag drives no logic and is left out by synthesis.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A read must find a written slot ahead of the write pointer, not counting
  // the flit still in the decode register. After the announcement the spine
  // strobes only for this message, and every strobe still owed a flit must
  // find it. The SRAM gives no defined result for a read and a write of one
  // word in one cycle.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      if ((dec_write || dec_rewrite) && read_now && !scan_en) begin
        assert ({dec_voq, dec_slot} != {voq_sel, read_ptr[voq_sel]});
      end
      for (int v = 0; v < 8; v++) begin
        assert (occupancy[v] <= 7'(VOQ_SLOTS));
      end
      if (read_now) begin
        assert (((write_ptr[voq_sel] - 6'(dec_write && (dec_voq == voq_sel)) - read_ptr[voq_sel]) != 6'd0) || (unread == 7'(VOQ_SLOTS)));
      end
      if (dec_write) begin
        assert (occupancy[dec_voq] < 7'(VOQ_SLOTS));
      end
      if (book_q) begin
        assert (unbooked[book_voq_q] != 7'd0);
      end
      if (go_q && seq_active && seq_announced && more) begin
        assert (read_now && (go_voq_q == seq_voq));
      end
    end
  end

endmodule

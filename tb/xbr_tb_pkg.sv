package xbr_tb_pkg;

  localparam int PORTS = 8;
  localparam int TILES = 4;
  localparam int DEPTH = xbr_pkg::ROUTE_DEPTH;
  localparam int CREDIT_MAX = 15;

  // RUN STATE
  longint cycle;                    // rising clk edges so far
  int     error_count;
  string  first_error;

  int     error_kinds [string];

  // Each kind of error, its text less the words that hold digits, is printed three times at most.
  function automatic void error(string text);
    string kind = "";
    string word = "";
    bit    digit = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == " ") begin
        if (!digit)
          kind = {kind, word, " "};
        word = "";
        digit = 0;
      end
      else begin
        word = {word, text.substr(i, i)};
        if (text[i] inside {["0":"9"]})
          digit = 1;
      end
    if (error_count == 0)
      first_error = text;
    error_count++;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3 && error_count <= 200)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // RANDOM SOURCE
  // A local xorshift keeps every run repeatable from +seed alone, whatever the simulator seeds.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  random_source rng;

  // MESSAGE
  class message;
    int        src;
    int        dest;
    int        len;
    int        chan;
    int        id;
    bit [63:0] flit [16];
    longint    sampled [16];          // edge at which the core sampled each flit
    longint    seen [16];             // edge that drove each flit out
    int        outcomes;              // routing outcomes allowed by the table
    bit        outcome_drop [2];
    int        outcome_chan [2];
    bit        optional;              // may be dropped as unrouted
    bit        may_cut;               // sent without credit, may be shortened or dropped
    int        kept;                  // payload flits delivered
    int        stream_offset;         // flits sent before it into an empty region, or -1
    int        exact_kept;            // payload flits that must leave, -1 if it must be dropped, -2 if free

    function new(int source, int destination, int payload, int channel, int tag);
      bit [24:0] filler;
      bit [31:0] upper;
      bit [31:0] lower;
      src = source;
      dest = destination;
      len = payload;
      chan = channel;
      id = tag;
      upper = rng.next();
      lower = rng.next();
      filler = upper[24:0];
      flit[0] = {tag[23:0], filler, channel[6:0], payload[3:0], lower[0], destination[2:0]};
      for (int i = 1; i < 16; i++) begin
        upper = rng.next();
        lower = rng.next();
        flit[i] = {tag[23:0], i[3:0], upper[3:0], lower};
      end
      foreach (sampled[i]) begin
        sampled[i] = -1;
        seen[i] = -1;
      end
      outcomes = 0;
      optional = 0;
      may_cut = 0;
      kept = 0;
      stream_offset = -1;
      exact_kept = -2;
    endfunction

    function bit routed_somehow();
      for (int i = 0; i < outcomes; i++)
        if (!outcome_drop[i])
          return 1;
      return 0;
    endfunction

    function bit dropped_somehow();
      for (int i = 0; i < outcomes; i++)
        if (outcome_drop[i])
          return 1;
      return 0;
    endfunction

    function bit allows_chan(int out_chan);
      for (int i = 0; i < outcomes; i++)
        if (!outcome_drop[i] && outcome_chan[i] == out_chan)
          return 1;
      return 0;
    endfunction
  endclass

  // ROUTING TABLE MODEL
  // An entry under an APB write is held with both its old and new value until the write completes.
  class route_model;
    bit valid [TILES][DEPTH];
    int chan [TILES][DEPTH];
    bit busy [TILES][DEPTH];
    bit old_valid [TILES][DEPTH];
    int old_chan [TILES][DEPTH];

    function new();
      clear();
    endfunction

    function void clear();
      for (int t = 0; t < TILES; t++)
        for (int c = 0; c < DEPTH; c++) begin
          valid[t][c] = 0;
          chan[t][c] = 0;
          busy[t][c] = 0;
          old_valid[t][c] = 0;
          old_chan[t][c] = 0;
        end
    endfunction

    function void start_write(int tile, int channel, bit new_valid, int new_chan);
      old_valid[tile][channel] = valid[tile][channel];
      old_chan[tile][channel] = chan[tile][channel];
      valid[tile][channel] = new_valid;
      chan[tile][channel] = new_chan;
      busy[tile][channel] = 1;
    endfunction

    function void end_write(int tile, int channel, bit applied);
      if (!applied) begin
        valid[tile][channel] = old_valid[tile][channel];
        chan[tile][channel] = old_chan[tile][channel];
      end
      busy[tile][channel] = 0;
    endfunction

    function void resolve(message m);
      int tile = m.src / 2;
      if (m.chan >= DEPTH) begin
        m.outcomes = 1;
        m.outcome_drop[0] = 1;
        m.outcome_chan[0] = 0;
        return;
      end
      m.outcomes = 1;
      m.outcome_drop[0] = !valid[tile][m.chan];
      m.outcome_chan[0] = chan[tile][m.chan];
      if (busy[tile][m.chan]) begin
        m.outcomes = 2;
        m.outcome_drop[1] = !old_valid[tile][m.chan];
        m.outcome_chan[1] = old_chan[tile][m.chan];
      end
    endfunction
  endclass

  // SCOREBOARD
  class scoreboard;
    message expected [PORTS][$];
    int     unrouted [PORTS];               // messages the core must count as unrouted
    int     unrouted_slack [PORTS];         // further messages it may count
    int     bad_credit [PORTS];
    int     overrun [PORTS];                // flits dropped by overrun, known after a drain
    int     credit [PORTS][DEPTH];          // transmit credits granted and not used
    int     pending [PORTS][PORTS];         // flits from a source for an output, accepted, not delivered

    // transmit assembly
    bit     active [PORTS];
    message current [PORTS];
    int     index [PORTS];
    int     length [PORTS];
    longint last_flit [PORTS];

    // statistics
    bit     contiguous;                     // uncontended messages must leave on consecutive cycles
    int     latency_max;
    int     latency_last;
    int     delivered [PORTS];
    int     cut_messages;
    int     dropped_messages;
    int     early_drops;
    int     emptied;                        // headers that used a channel's last credit

    function new();
      flush();
      contiguous = 0;
      latency_max = 0;
      latency_last = 0;
      cut_messages = 0;
      dropped_messages = 0;
      early_drops = 0;
      emptied = 0;
    endfunction

    function void flush();
      for (int k = 0; k < PORTS; k++) begin
        expected[k].delete();
        unrouted[k] = 0;
        unrouted_slack[k] = 0;
        bad_credit[k] = 0;
        overrun[k] = 0;
        active[k] = 0;
        current[k] = null;
        index[k] = 0;
        length[k] = 0;
        last_flit[k] = 0;
        delivered[k] = 0;
        for (int c = 0; c < DEPTH; c++)
          credit[k][c] = 0;
        for (int s = 0; s < PORTS; s++)
          pending[s][k] = 0;
      end
    endfunction

    // RECEIVE SIDE
    function void accept_header(message m, route_model routes);
      routes.resolve(m);
      if (!m.routed_somehow()) begin
        unrouted[m.src]++;
        return;
      end
      if (m.dropped_somehow()) begin
        m.optional = 1;
        unrouted_slack[m.src]++;
      end
      expected[m.dest].push_back(m);
    endfunction

    function void accept_flit(message m);
      if (m.routed_somehow())
        pending[m.src][m.dest]++;
    endfunction

    // TRANSMIT SIDE
    function void tx_credit(int port, int chan);
      if (chan >= DEPTH)
        bad_credit[port]++;
      else if (credit[port][chan] < CREDIT_MAX)
        credit[port][chan]++;
    endfunction

    function void abandon(int port);
      active[port] = 0;
      current[port] = null;
    endfunction

    // Returns the header's channel for a header flit, else -1.
    function int tx_flit(int port, bit [63:0] data);
      int chan = -1;
      if (!active[port]) begin
        int found = -1;
        int tag = int'(data[63:40]);
        message m;
        chan = int'(data[14:8]);
        for (int i = 0; i < expected[port].size(); i++)
          if (expected[port][i].id == tag) begin
            found = i;
            break;
          end
        active[port] = 1;
        index[port] = 0;
        length[port] = int'(data[7:4]);
        current[port] = null;
        if (found < 0) begin
          error($sformatf("port %0d: unexpected header %h", port, data));
          if (length[port] == 0)
            active[port] = 0;
          return chan;
        end
        m = expected[port][found];
        if (m.exact_kept == -1)
          error($sformatf("port %0d: message %h left, but its header found the region full", port, tag));
        else if (m.exact_kept >= 0 && length[port] != m.exact_kept)
          error($sformatf("port %0d: message %h kept %0d payload flits, the region had room for %0d",
                          port, tag, length[port], m.exact_kept));
        for (int i = 0; i < found; i++)
          if (expected[port][i].src == m.src && expected[port][i].chan == m.chan &&
              !expected[port][i].optional && !expected[port][i].may_cut)
            error($sformatf("port %0d: message %h from port %0d overtook %h on channel %0d",
                            port, tag, m.src, expected[port][i].id, m.chan));
        expected[port].delete(found);
        if (!m.allows_chan(chan))
          error($sformatf("port %0d: message %h channel %0d, table gives %0d", port, tag, chan, m.outcome_chan[0]));
        if (data[63:15] != m.flit[0][63:15] || data[3:0] != m.flit[0][3:0])
          error($sformatf("port %0d: header %h, expected %h", port, data, m.flit[0]));
        if (m.may_cut ? length[port] > m.len : length[port] != m.len)
          error($sformatf("port %0d: message %h length %0d, sent %0d", port, tag, length[port], m.len));
        if (chan < DEPTH) begin
          if (credit[port][chan] == 0)
            error($sformatf("port %0d: message %h started on channel %0d without credit", port, tag, chan));
          else begin
            credit[port][chan]--;
            if (credit[port][chan] == 0)
              emptied++;
          end
        end
        latency_last = int'(cycle - m.sampled[0]);
        if (latency_last > latency_max)
          latency_max = latency_last;
        current[port] = m;
        m.seen[0] = cycle;
        pending[m.src][port]--;
        delivered[port]++;
        m.kept = 0;
        last_flit[port] = cycle;
        if (length[port] == 0)
          finish_message(port);
        return chan;
      end

      index[port]++;
      if (current[port] != null) begin
        message m = current[port];
        m.seen[index[port]] = cycle;
        if (data != m.flit[index[port]])
          error($sformatf("port %0d: message %h flit %0d is %h, expected %h", port, m.id, index[port], data, m.flit[index[port]]));
        if (contiguous && cycle != last_flit[port] + 1)
          error($sformatf("port %0d: message %h flit %0d after a gap of %0d cycles", port, m.id, index[port], cycle - last_flit[port] - 1));
        pending[m.src][port]--;
        m.kept++;
      end
      last_flit[port] = cycle;
      delivered[port]++;
      if (index[port] >= length[port])
        finish_message(port);
      return chan;
    endfunction

    function void finish_message(int port);
      message m = current[port];
      active[port] = 0;
      current[port] = null;
      if (m == null)
        return;
      if (m.may_cut && m.kept < m.len) begin
        overrun[m.src] += m.len - m.kept;
        pending[m.src][port] -= m.len - m.kept;
        cut_messages++;
        check_early(m, m.kept + 1);
      end
    endfunction

    // A region that started empty holds 64 flits, so none of the first 64 sent into it may be dropped.
    function void check_early(message m, int stored);
      if (m.stream_offset >= 0 && m.stream_offset + stored < 64) begin
        early_drops++;
        error($sformatf("message %h dropped flit %0d of its stream before the region was full", m.id, m.stream_offset + stored));
      end
    endfunction

    // Messages that are required and still owed.
    function int owed();
      int count = 0;
      for (int k = 0; k < PORTS; k++)
        foreach (expected[k][i])
          if (!expected[k][i].optional && !expected[k][i].may_cut)
            count++;
      return count;
    endfunction

    function int listed();
      int count = 0;
      for (int k = 0; k < PORTS; k++)
        count += expected[k].size();
      return count;
    endfunction

    // Called once the core is idle: what is still listed was dropped.
    function void settle();
      for (int k = 0; k < PORTS; k++) begin
        foreach (expected[k][i]) begin
          message m = expected[k][i];
          if (m.may_cut) begin
            if (m.exact_kept >= 0)
              error($sformatf("port %0d: message %h was dropped, but the region had room for its header", k, m.id));
            overrun[m.src] += m.len + 1;
            dropped_messages++;
            check_early(m, 0);
          end
          else if (!m.optional)
            error($sformatf("port %0d: message %h from port %0d never left", k, m.id, m.src));
          pending[m.src][k] = 0;
        end
        expected[k].delete();
      end
    endfunction

    function int output_load(int port);
      int sum = 0;
      for (int s = 0; s < PORTS; s++)
        sum += pending[s][port];
      return sum;
    endfunction

    function int input_load(int port);
      int sum = 0;
      for (int k = 0; k < PORTS; k++)
        sum += pending[port][k];
      return sum;
    endfunction
  endclass

  // RECEIVE LINK
  // Sends into the core with credits, and keeps its state across a core reset as a link block would.
  class rx_link;
    int     port;
    message queue [$];
    message current;
    int     index;
    int     credits;
    int     gap_percent;
    bit     rogue;                   // sends without credit
    bit     honor_stop;              // a stopped device sends nothing
    bit     was_ready;
    longint ready_edge;
    int     credits_since_ready;
    bit     credits_checked;
    longint header_edge;             // edges of the message the core is inside
    longint last_edge;
    longint between_since;

    function new(int number);
      port = number;
      current = null;
      index = 0;
      credits = 0;
      gap_percent = 0;
      rogue = 0;
      honor_stop = 0;
      was_ready = 0;
      ready_edge = 0;
      credits_since_ready = 0;
      credits_checked = 1;
      header_edge = 0;
      last_edge = 0;
      between_since = 0;
    endfunction

    function bit idle();
      return current == null && queue.size() == 0;
    endfunction

    // Messages not yet started are taken back.
    function void withdraw();
      queue.delete();
      if (current != null && index == 0)
        current = null;
    endfunction

    function bit inside_message(longint at_edge);
      return header_edge <= at_edge && at_edge < last_edge;
    endfunction

    function void step(bit ready, bit credit_pulse, bit stop, scoreboard board, route_model routes,
                       output bit valid, output bit [63:0] data);
      valid = 0;
      data = 0;
      if (!ready) begin
        was_ready = 0;
        credits = 0;
        current = null;
        index = 0;
        header_edge = 0;
        last_edge = 0;
        return;
      end
      if (!was_ready) begin
        was_ready = 1;
        ready_edge = cycle;
        credits_since_ready = 0;
        credits_checked = 0;
        between_since = cycle;
      end
      if (credit_pulse) begin
        credits++;
        credits_since_ready++;
      end
      if (!rogue && credits > 8)
        error($sformatf("port %0d: %0d receive credits outstanding", port, credits));
      if (!credits_checked && cycle >= ready_edge + 16) begin
        credits_checked = 1;
        if (credits_since_ready < 8)
          error($sformatf("port %0d: %0d receive credits in 16 cycles after ready", port, credits_since_ready));
      end

      if (current == null && queue.size() > 0)
        current = queue.pop_front();
      if (current == null || (credits == 0 && !rogue) || (honor_stop && stop))
        return;
      if (gap_percent > 0 && rng.chance(gap_percent))
        return;

      valid = 1;
      data = current.flit[index];
      if (credits > 0)
        credits--;
      current.sampled[index] = cycle + 1;
      if (index == 0) begin
        if (rogue)
          current.may_cut = 1;
        board.accept_header(current, routes);
        header_edge = cycle + 1;
        last_edge = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      board.accept_flit(current);
      if (index == current.len) begin
        last_edge = cycle + 1;
        between_since = cycle + 1;
        current = null;
        index = 0;
      end
      else
        index++;
    endfunction
  endclass

  // TRANSMIT LINK
  // Grants transmit credits per channel, afresh after every rise of ready.
  class tx_link;
    int     port;
    bit     serve [DEPTH];
    int     grant;                   // credits granted to each served channel
    int     delay_low;
    int     delay_high;
    bit     stalled;
    bit     only_running;            // a stopped device returns no credit
    int     due_chan [$];
    longint due_edge [$];
    bit     was_ready;

    function new(int number);
      port = number;
      defaults();
      was_ready = 0;
    endfunction

    function void defaults();
      for (int c = 0; c < DEPTH; c++)
        serve[c] = 0;
      grant = 4;
      delay_low = 1;
      delay_high = 4;
      stalled = 0;
      only_running = 0;
    endfunction

    function void schedule(int chan, longint at_edge);
      due_chan.push_back(chan);
      due_edge.push_back(at_edge);
    endfunction

    function void serve_channel(int chan);
      if (chan >= DEPTH || serve[chan])
        return;
      serve[chan] = 1;
      if (was_ready)
        for (int i = 0; i < grant; i++)
          schedule(chan, cycle);
    endfunction

    function void header_seen(int chan);
      if (chan < DEPTH && serve[chan])
        schedule(chan, cycle + rng.range(delay_low, delay_high));
    endfunction

    function void step(bit ready, bit stop, scoreboard board, output bit pulse, output bit [6:0] chan);
      pulse = 0;
      chan = 0;
      if (!ready) begin
        was_ready = 0;
        due_chan.delete();
        due_edge.delete();
        return;
      end
      if (!was_ready) begin
        was_ready = 1;
        for (int c = 0; c < DEPTH; c++)
          if (serve[c])
            for (int i = 0; i < grant; i++)
              schedule(c, cycle);
      end
      if (stalled || (only_running && stop))
        return;
      foreach (due_edge[i])
        if (due_edge[i] <= cycle) begin
          pulse = 1;
          chan = due_chan[i][6:0];
          due_chan.delete(i);
          due_edge.delete(i);
          board.tx_credit(port, int'(chan));
          return;
        end
    endfunction
  endclass

endpackage

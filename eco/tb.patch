diff -ruN a/tb/xbr_tb.sv b/tb/xbr_tb.sv
--- a/tb/xbr_tb.sv
+++ b/tb/xbr_tb.sv
@@ -8,6 +8,7 @@
   localparam bit [11:0] ADDR_ING_THRESHOLD = 12'h00C;
   localparam bit [11:0] ADDR_EG_THRESHOLD  = 12'h010;
   localparam bit [11:0] ADDR_STATUS        = 12'h014;
+  localparam bit [11:0] ADDR_CLKSTOP_SEEN  = 12'h018;
   localparam bit [11:0] ADDR_RX_OVERRUN    = 12'h100;
   localparam bit [11:0] ADDR_RX_UNROUTED   = 12'h120;
   localparam bit [11:0] ADDR_TX_BAD_CREDIT = 12'h140;
@@ -143,6 +144,24 @@
   realtime apb_start_time;
   realtime apb_end_time;
 
+  // CLKSTOP_SEEN is predicted from clkstop as sampled each cycle. Where a clearing write is in flight, the
+  // outcome of a stop on a cleared bit is open until the write completes, so such a stop goes to may alone.
+  bit [7:0] seen_must;                  // bits that a read must show
+  bit [7:0] seen_may;                   // bits that a read may show
+  bit [7:0] seen_armed;                 // clkstop has left the level of the last core reset
+  bit [7:0] seen_clearing;              // bits of a clearing write not known to have taken effect
+  bit [7:0] seen_held;                  // bits high at every sample under the clearing write
+  bit [7:0] seen_kept_must;             // must and may of the cleared bits before the write
+  bit [7:0] seen_kept_may;
+  bit       seen_writing;
+  bit       seen_cut;                   // a clearing write was cut by presetn and may still take effect
+  bit [7:0] seen_read_must;
+  int       seen_samples;
+  int       seen_run [PORTS];           // current length of a stop
+  int       seen_width [PORTS];         // length of the last stop that ended
+  int       seen_stops [PORTS];         // stops that ended
+  bit       seen_checks;                // the clkstop test reads CLKSTOP_SEEN between its phases
+
   real    figure_throughput;
   int     figure_first_flit;
   int     figure_clkstop;
@@ -323,6 +342,118 @@
     end
   endfunction
 
+  // CLOCK-STOP HISTORY
+  // Every clk edge that drives clkstop[d] high outside a reset sets bit d. The level held from a core reset is
+  // not a stop, so a bit is armed only once clkstop[d] has been seen low after the reset.
+  always @(negedge clk)
+    if (running)
+      track_seen();
+
+  function automatic void track_seen();
+    if (!rst_n) begin
+      seen_must = 0;
+      seen_may = 0;
+      seen_armed = 0;
+      seen_held = 0;
+      seen_kept_must = 0;
+      seen_kept_may = 0;
+      for (int d = 0; d < PORTS; d++)
+        seen_run[d] = 0;
+      return;
+    end
+    if (seen_writing)
+      seen_samples++;
+    for (int d = 0; d < PORTS; d++) begin
+      if (!seen_armed[d]) begin
+        seen_held[d] = 0;
+        if (!clkstop[d])
+          seen_armed[d] = 1;
+        continue;
+      end
+      if (clkstop[d]) begin
+        seen_may[d] = 1;
+        if (!seen_clearing[d])
+          seen_must[d] = 1;
+        seen_run[d]++;
+      end
+      else begin
+        seen_held[d] = 0;
+        if (seen_run[d] > 0) begin
+          seen_width[d] = seen_run[d];
+          seen_stops[d]++;
+        end
+        seen_run[d] = 0;
+      end
+    end
+  endfunction
+
+  // Accesses are followed on the bus, at the pclk edges on which the slave samples them.
+  always @(posedge pclk or negedge presetn)
+    if (!presetn)
+      seen_abandon();
+    else if (running && apb_sel) begin
+      if (!apb_enable && apb_addr[11:2] == ADDR_CLKSTOP_SEEN[11:2])
+        seen_start(apb_write, apb_wdata);
+      else if (apb_enable && apb_ready && apb_addr[11:2] == ADDR_CLKSTOP_SEEN[11:2])
+        seen_finish(apb_write, apb_rdata, apb_slverr);
+      else if (apb_enable && apb_ready)
+        seen_settle();
+    end
+
+  function automatic void seen_start(bit write, bit [31:0] wdata);
+    if (!write) begin
+      seen_read_must = seen_must;
+      return;
+    end
+    seen_writing = 1;
+    seen_samples = 0;
+    seen_clearing |= wdata[7:0];
+    seen_held = wdata[7:0];
+    seen_kept_must = seen_must & wdata[7:0];
+    seen_kept_may = seen_may & wdata[7:0];
+    seen_must &= ~wdata[7:0];
+    seen_may &= ~wdata[7:0];
+  endfunction
+
+  // A bit that was high at every sample under the write was set in the cycle of the clear as well, so it stays.
+  function automatic void seen_finish(bit write, bit [31:0] data, bit slverr);
+    if (!write) begin
+      if (!slverr && (data[31:8] != 0 || (data[7:0] & seen_read_must) != seen_read_must ||
+                      (data[7:0] & ~seen_may) != 0))
+        error($sformatf("CLKSTOP_SEEN reads %h, expected bits %h set and no bit outside %h", data, seen_read_must,
+                        seen_may));
+      seen_settle();
+      return;
+    end
+    seen_writing = 0;
+    if (slverr) begin
+      seen_must |= seen_kept_must;
+      seen_may |= seen_kept_may;
+    end
+    else if (seen_samples > 0)
+      seen_must |= seen_held & seen_clearing;
+    seen_clearing = 0;
+    seen_held = 0;
+    seen_cut = 0;
+  endfunction
+
+  // A write cut by presetn may take effect or not, and may still do so until the bus has completed another access.
+  function automatic void seen_abandon();
+    if (!seen_writing)
+      return;
+    seen_writing = 0;
+    seen_may |= seen_kept_may;
+    seen_held = 0;
+    seen_cut = 1;
+  endfunction
+
+  function automatic void seen_settle();
+    if (!seen_cut)
+      return;
+    seen_clearing = 0;
+    seen_cut = 0;
+  endfunction
+
   // APB MASTER
   task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit now,
                               output bit [31:0] rdata, output bit slverr, output bit done);
@@ -914,7 +1045,7 @@
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1);
     read_expect(ADDR_ID, ID_VALUE, "ID after a write");
     read_expect(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a write");
-    bad = '{12'h018, 12'h01C, 12'h0FC, 12'h160, 12'h17C, 12'h1FC, 12'h200, 12'h3FC, 12'hC00, 12'hFFC};
+    bad = '{12'h01C, 12'h0FC, 12'h160, 12'h17C, 12'h1FC, 12'h200, 12'h3FC, 12'hC00, 12'hFFC};
     bad.push_back(ADDR_ROUTE + 12'(4 * DEPTH));
     bad.push_back(ADDR_ROUTE + 12'h200 - 12'h4);
     bad.push_back(ADDR_ROUTE + 12'h600 + 12'(4 * DEPTH) + 12'h8);
@@ -1013,6 +1144,7 @@
     for (int t = 0; t < TILES; t++)
       write_route(t, 0, 1, 7 + t, 0);
     stop_checks = 1;
+    seen_checkpoint("routing setup", 0);
 
     // two devices exchanging traffic with slow credit return
     write_config(ADDR_EG_THRESHOLD, 4);
@@ -1050,6 +1182,7 @@
     if (forced_high_seen == 0)
       error("no device was stopped for a full egress");
     $display("clkstop: %0d cycles held running, %0d cycles stopped for a full egress", held_low_seen, forced_high_seen);
+    seen_checkpoint("egress phase", (8'h1 << device_a) | (8'h1 << device_b) | (8'h1 << device_c));
 
     // ingress term, never inside the device's own message
     // Devices 0 and 1 send long messages that cross on outputs 4 and 5, both slow to return credits.
@@ -1073,13 +1206,17 @@
     wait_cycles(1200);
     if (ingress_stops == 0)
       error("the ingress threshold never stopped a device");
+    seen_checkpoint("ingress phase", 8'h03);
 
     // enable mask
     write_config(ADDR_CLKSTOP_EN, 32'hFC);
+    seen_checkpoint("enable change", 0);
     wait_cycles(200);
+    seen_checkpoint("masked phase", 0);
     write_config(ADDR_CLKSTOP_EN, 32'hFF);
     wait_cycles(100);
     wait_drain(10000);
+    seen_checkpoint("drain", 0);
     $display("clkstop: %0d stops from the ingress threshold", ingress_stops);
     stop_checks = 0;
     write_config(ADDR_ING_THRESHOLD, 32'h180);
@@ -1685,6 +1822,320 @@
     wait_cycles(20);
   endtask
 
+  // CLOCK-STOP HISTORY TESTS
+  // The clkstop test, run as seen_traffic, reads CLKSTOP_SEEN after each of its phases and then clears it. A
+  // phase with a nonzero want must have set at least one of those bits.
+  task automatic seen_checkpoint(input string phase, input bit [7:0] want);
+    bit [31:0] data;
+    if (!seen_checks)
+      return;
+    reg_read(ADDR_CLKSTOP_SEEN, data);
+    if (want != 0 && (data[7:0] & want) == 0)
+      error($sformatf("CLKSTOP_SEEN reads %h after the %s, where one of bits %h must be set", data, phase, want));
+    reg_write(ADDR_CLKSTOP_SEEN, {rng.next()} | 32'hFF);
+  endtask
+
+  // With ING_THRESHOLD at 0 a single buffered flit stops its device, so a header-only message stops its source
+  // for a few cycles. EG_THRESHOLD at 16 keeps the egress terms out.
+  task automatic seen_configure();
+    write_config(ADDR_EG_THRESHOLD, 16);
+    write_config(ADDR_ING_THRESHOLD, 0);
+    for (int t = 0; t < TILES; t++)
+      write_route(t, 0, 1, 5 + t, 1);
+    traffic_chans = '{0};
+  endtask
+
+  task automatic stop_devices(input bit [7:0] devices);
+    int stops [PORTS];
+    for (int d = 0; d < PORTS; d++) begin
+      stops[d] = seen_stops[d];
+      if (devices[d])
+        rx[d].queue.push_back(new_message(d, rng.below(PORTS), 0, 0));
+    end
+    wait_drain();
+    for (int d = 0; d < PORTS; d++)
+      if (devices[d] && seen_stops[d] == stops[d])
+        error($sformatf("device %0d was not stopped by its buffered header", d));
+  endtask
+
+  task automatic wait_sent(input int port);
+    int waited = 0;
+    while (!rx[port].idle() && waited < 400) begin
+      next_cycle();
+      waited++;
+    end
+    if (!rx[port].idle())
+      error($sformatf("port %0d: messages not sent in 400 cycles", port));
+  endtask
+
+  task automatic run_seen_access();
+    bit [31:0] data;
+    bit [31:0] word;
+    bit [7:0]  stopped;
+    bit [7:0]  mask;
+    bit [7:0]  value;
+    int        stops;
+    int        d;
+    int        k;
+
+    // decode, unused bits and the next address
+    read_expect(ADDR_CLKSTOP_SEEN, 0, "CLKSTOP_SEEN after reset");
+    reg_write(ADDR_CLKSTOP_SEEN, 32'hFFFF_FFFF);
+    read_expect(ADDR_CLKSTOP_SEEN | 12'h3, 0, "CLKSTOP_SEEN at +3");
+    reg_read(12'h01C, data, 1);
+    reg_write(12'h01C, 32'hFF, 1);
+    seen_configure();
+
+    // every bit set, then writes that clear nothing
+    stop_devices(8'hFF);
+    read_expect(ADDR_CLKSTOP_SEEN, 32'hFF, "CLKSTOP_SEEN after stops on every device");
+    reg_write(ADDR_CLKSTOP_SEEN, 32'h0);
+    read_expect(ADDR_CLKSTOP_SEEN, 32'hFF, "CLKSTOP_SEEN after a write of 0");
+    reg_write(ADDR_CLKSTOP_SEEN | 12'h2, 32'hFFFF_FF00);
+    read_expect(ADDR_CLKSTOP_SEEN | 12'h1, 32'hFF, "CLKSTOP_SEEN after a write of ones above bit 7");
+    read_expect(ADDR_STATUS, 0, "STATUS after the stops");
+    read_expect(ADDR_CLKSTOP_EN, 32'hFF, "CLKSTOP_EN after CLKSTOP_SEEN writes");
+    read_expect(ADDR_ING_THRESHOLD, 0, "ING_THRESHOLD after CLKSTOP_SEEN writes");
+    read_expect(ADDR_EG_THRESHOLD, 16, "EG_THRESHOLD after CLKSTOP_SEEN writes");
+
+    // some bits at a time
+    value = 8'hFF;
+    for (int round = 0; round < 8; round++) begin
+      stopped = 8'(rng.next()) & 8'(rng.next());
+      mask = round == 0 ? 8'h0F : 8'(rng.next());
+      word = {rng.next()};
+      word[7:0] = mask;
+      stop_devices(stopped);
+      value |= stopped;
+      read_expect(ADDR_CLKSTOP_SEEN, value, $sformatf("CLKSTOP_SEEN after stops on %h", stopped));
+      reg_write(ADDR_CLKSTOP_SEEN + 12'(rng.below(4)), word);
+      value &= ~mask;
+      read_expect(ADDR_CLKSTOP_SEEN, value, $sformatf("CLKSTOP_SEEN after writing %h", word));
+    end
+
+    // A clear meets a set in its own cycle only if the stop is held through the whole write. Three messages for
+    // an output without credit fill its egress and leave the rest in the source's buffer, so the stop holds.
+    d = rng.below(PORTS);
+    k = (d + 1 + rng.below(PORTS - 1)) % PORTS;
+    write_route(d / 2, 1, 1, DEPTH - 1, 0);
+    for (int i = 0; i < 3; i++)
+      rx[d].queue.push_back(new_message(d, k, 15, 1));
+    wait_sent(d);
+    wait_cycles(20);
+    stops = seen_stops[d];
+    if (seen_run[d] < 10)
+      error($sformatf("device %0d was not held stopped by 48 flits for a stalled output", d));
+    mask = 8'(rng.next()) | (8'h1 << d);
+    reg_write(ADDR_CLKSTOP_SEEN, {24'h0, mask});
+    value = (value & ~mask) | (8'h1 << d);
+    read_expect(ADDR_CLKSTOP_SEEN, value, $sformatf("CLKSTOP_SEEN after clearing %h under a held stop", mask));
+    read_expect(ADDR_STATUS, 8'h1 << d, "STATUS under a held stop");
+    if (seen_stops[d] != stops)
+      error($sformatf("device %0d: the held stop ended during the clear", d));
+
+    // once the stop has ended the bit clears
+    write_config(ADDR_ING_THRESHOLD, 32'h3FF);
+    wait_cycles(8);
+    reg_write(ADDR_CLKSTOP_SEEN, {24'h0, 8'h1 << d});
+    value &= ~(8'h1 << d);
+    read_expect(ADDR_CLKSTOP_SEEN, value, "CLKSTOP_SEEN after the held stop ended");
+    tx[k].grant = 4;
+    tx[k].serve_channel(DEPTH - 1);
+    wait_drain();
+    reg_write(ADDR_CLKSTOP_SEEN, 32'hFF);
+    read_expect(ADDR_CLKSTOP_SEEN, 0, "CLKSTOP_SEEN after clearing every bit");
+  endtask
+
+  // A stop of one cycle between two reads. The source sends 16 flits for an output whose egress is already full,
+  // which takes its ingress above threshold inside the message, and starts its next message in the next cycle.
+  // That message is then held open while the threshold is raised, so no further stop follows.
+  task automatic run_seen_pulse();
+    bit [31:0] data;
+    for (int trial = 0; trial < 2; trial++) begin
+      int     d = rng.below(PORTS);
+      int     k = (d + 1 + rng.below(PORTS - 1)) % PORTS;
+      int     out_chan = DEPTH - 1 - trial;
+      int     stops;
+      int     waited = 0;
+      message second;
+      write_config(ADDR_EG_THRESHOLD, 16);
+      write_config(ADDR_ING_THRESHOLD, 8);
+      write_route(d / 2, 3, 1, out_chan, 0);
+      rx[d].queue.push_back(new_message(d, k, 15, 3));
+      wait_sent(d);
+      wait_cycles(60);
+      if (clkstop[d])
+        error($sformatf("device %0d stopped with one message in the egress", d));
+
+      reg_write(ADDR_CLKSTOP_SEEN, 32'hFF);
+      reg_read(ADDR_CLKSTOP_SEEN, data);
+      stops = seen_stops[d];
+      rx[d].queue.push_back(new_message(d, k, 15, 3));
+      second = new_message(d, k, 15, 3);
+      rx[d].queue.push_back(second);
+      while (!(rx[d].current == second && rx[d].index > 0) && waited < 400) begin
+        next_cycle();
+        waited++;
+      end
+      rx[d].gap_percent = 100;
+      wait_cycles(20);
+      write_config(ADDR_ING_THRESHOLD, 32'h3FF);
+      rx[d].gap_percent = 0;
+      wait_sent(d);
+      wait_cycles(20);
+
+      reg_read(ADDR_STATUS, data);
+      if (data[d])
+        error($sformatf("STATUS reads %h after the stop of device %0d ended", data, d));
+      reg_read(ADDR_CLKSTOP_SEEN, data);
+      if (seen_stops[d] != stops + 1 || seen_width[d] != 1)
+        error($sformatf("device %0d: %0d stops, the last of %0d cycles, where one stop of one cycle was due", d,
+                        seen_stops[d] - stops, seen_width[d]));
+      if (!data[d])
+        error($sformatf("CLKSTOP_SEEN reads %h, bit %0d missed a stop of one cycle", data, d));
+      tx[k].grant = 4;
+      tx[k].serve_channel(out_chan);
+      wait_drain();
+    end
+  endtask
+
+  // Core reset in mid-traffic, in some iterations under a clearing write or with an access during the reset.
+  // The first access starts in pclk cycle `iteration` after rst_n rises, so one of them falls in the first cycle
+  // in which the APB domain sees the core out of reset.
+  task automatic run_seen_reset_core();
+    bit [31:0] data;
+    bit        slverr;
+    bit        done;
+    realtime   fall;
+    int        refused = 0;
+    for (int iteration = 0; iteration < 9; iteration++) begin
+      seen_configure();
+      for (int p = 0; p < PORTS; p++)
+        traffic_on[p] = 1;
+      wait_cycles(rng.range(60, 200));
+      reg_read(ADDR_CLKSTOP_SEEN, data);
+      if (data[7:0] == 0)
+        error("traffic set no CLKSTOP_SEEN bit before the core reset");
+
+      fork
+        if (iteration % 3 == 1)
+          apb_transfer(1, ADDR_CLKSTOP_SEEN, {rng.next()}, 0, data, slverr, done);
+        begin
+          if (iteration % 3 == 1) begin
+            while (!apb_busy)
+              @(pclk);
+            #(rng.range(0, 140) * 1.0);
+          end
+          else
+            wait_cycles(rng.below(20));
+          for (int p = 0; p < PORTS; p++)
+            traffic_on[p] = 0;
+          fall = $realtime;
+          assert_core_reset();
+        end
+      join
+      if (iteration % 3 == 2)
+        reg_read(ADDR_CLKSTOP_SEEN, data, 1);
+      if ($realtime < fall + core_reset_ns())
+        #(fall + core_reset_ns() - $realtime);
+      release_core_reset();
+
+      repeat (iteration)
+        @(negedge pclk);
+      apb_transfer(iteration % 2, ADDR_CLKSTOP_SEEN, 32'hFF, 0, data, slverr, done);
+      if (!done)
+        error("first access after the core reset did not complete");
+      else if (slverr && apb_start_time > rst_rise_time + 8 * PCLK_NS)
+        error($sformatf("CLKSTOP_SEEN access %0.1f ns after rst_n rose completed with PSLVERR",
+                        apb_start_time - rst_rise_time));
+      else if (slverr)
+        refused++;
+      else if (data != 0)
+        error($sformatf("CLKSTOP_SEEN reads %h in the first access after the core reset", data));
+      wait_ready();
+      wait_cycles(40);
+      read_expect(ADDR_CLKSTOP_SEEN, 0, "CLKSTOP_SEEN after a core reset");
+    end
+    $display("seen: %0d of 9 first accesses after the core reset refused with PSLVERR", refused);
+  endtask
+
+  // presetn falls in each pclk cycle of a clearing write, from its setup phase to past its end. The write takes
+  // effect or not as a whole, and every other bit keeps its value. In every tenth iteration presetn falls in
+  // mid-traffic with no access on the bus.
+  task automatic run_seen_reset_apb();
+    int applied = 0;
+    int kept = 0;
+    seen_configure();
+    for (int iteration = 0; iteration < 20; iteration++) begin
+      int        offset = iteration % 10;
+      bit [7:0]  previous;
+      bit [7:0]  cleared;
+      bit [31:0] word = {rng.next()};
+      bit [31:0] data;
+      bit        slverr;
+      bit        done = 0;
+      bit [31:0] first_data;
+      bit        first_slverr;
+      bit        first_done;
+      bit        first_now;
+      realtime   fall;
+
+      stop_devices(8'(rng.next()) | (8'h1 << rng.below(PORTS)));
+      reg_read(ADDR_CLKSTOP_SEEN, data);
+      previous = data[7:0];
+      word[7:0] = word[7:0] | (previous & 8'(rng.next()));
+      if (offset == 9) begin
+        for (int p = 0; p < PORTS; p++)
+          traffic_on[p] = 1;
+        wait_cycles(rng.range(20, 80));
+      end
+
+      fork
+        if (offset < 9)
+          apb_transfer(1, ADDR_CLKSTOP_SEEN, word, 0, data, slverr, done);
+        begin
+          if (offset < 9) begin
+            while (!apb_busy)
+              @(pclk);
+            repeat (offset)
+              @(negedge pclk);
+          end
+          #(rng.range(1, 19) * 1.0);
+          fall = $realtime;
+          assert_apb_reset();
+          #(apb_reset_ns() - ($realtime - fall));
+          presetn = 1;
+          first_now = !apb_busy;
+          while (apb_busy)
+            @(negedge pclk);
+          apb_transfer(0, ADDR_CLKSTOP_SEEN, 0, first_now, first_data, first_slverr, first_done);
+        end
+      join
+
+      cleared = previous & word[7:0];
+      if (!first_done || first_slverr)
+        error($sformatf("first access after the APB reset: done %0d PSLVERR %0d", first_done, first_slverr));
+      else if (offset == 9)
+        ;
+      else if (done) begin
+        if (first_data != {24'h0, previous & ~word[7:0]})
+          error($sformatf("CLKSTOP_SEEN reads %h after a write of %h over %h completed", first_data, word, previous));
+      end
+      else if ((first_data[7:0] & ~word[7:0]) != (previous & ~word[7:0]) ||
+               ((first_data[7:0] & word[7:0]) != 0 && (first_data[7:0] & word[7:0]) != cleared))
+        error($sformatf("CLKSTOP_SEEN reads %h after presetn cut a write of %h over %h", first_data, word, previous));
+      else if (cleared != 0 && (first_data[7:0] & cleared) == 0)
+        applied++;
+      else if (cleared != 0)
+        kept++;
+      if (offset == 9)
+        wait_drain();
+
+      check_kept_state();
+    end
+    $display("seen: of the clearing writes cut by presetn, %0d took effect and %0d did not", applied, kept);
+  endtask
+
   // VERDICT
   task automatic finish_run();
     if (have_throughput)
@@ -1773,6 +2224,23 @@
     figure_throughput = 0;
     figure_first_flit = 0;
     figure_clkstop = 0;
+    seen_must = 0;
+    seen_may = 0;
+    seen_armed = 0;
+    seen_clearing = 0;
+    seen_held = 0;
+    seen_kept_must = 0;
+    seen_kept_may = 0;
+    seen_writing = 0;
+    seen_cut = 0;
+    seen_read_must = 0;
+    seen_samples = 0;
+    seen_checks = 0;
+    for (int d = 0; d < PORTS; d++) begin
+      seen_run[d] = 0;
+      seen_width[d] = 0;
+      seen_stops[d] = 0;
+    end
 
     // A run may chain tests, as in +test=clkstop,regions.
     tests.delete();
@@ -1815,7 +2283,11 @@
         "latency":    run_latency();
         "mixed":      run_mixed();
         "apb":        run_apb();
-        "clkstop":    run_clkstop();
+        "clkstop", "seen_traffic": begin
+          seen_checks = tests[i] == "seen_traffic";
+          run_clkstop();
+          seen_checks = 0;
+        end
         "overrun":    run_overrun();
         "reset_core": run_reset(1, 0);
         "reset_apb":  run_reset(0, 1);
@@ -1823,6 +2295,10 @@
         "fill":       run_fill();
         "regions":    run_regions();
         "accept":     run_accept();
+        "seen_access":     run_seen_access();
+        "seen_pulse":      run_seen_pulse();
+        "seen_reset_core": run_seen_reset_core();
+        "seen_reset_apb":  run_seen_reset_apb();
         default:      error($sformatf("unknown test %s", tests[i]));
       endcase
     end

diff -ruN a/model/test_reference.py b/model/test_reference.py
--- a/model/test_reference.py
+++ b/model/test_reference.py
@@ -185,6 +185,71 @@
     assert router.apb_read(ref.ADDR_STATUS).rdata == 0
 
 
+# CLOCK-STOP HISTORY
+
+def stop(router, devices):
+    """One cycle in which each device in the mask is stopped by its ingress term."""
+    buffered, in_message, egress, waiting = idle_status()
+    for d in range(8):
+        if (devices >> d) & 1:
+            buffered[d] = router.ing_threshold + 1
+    return buffered, in_message, egress, waiting
+
+
+def test_seen_is_zero_after_reset(router):
+    assert router.apb_read(ref.ADDR_CLKSTOP_SEEN) == (0, False)
+
+
+def test_seen_keeps_a_stop_of_one_cycle(router):
+    assert router.clkstop_next(*stop(router, 0b1001)) == 0b1001
+    assert router.clkstop_next(*idle_status()) == 0
+    assert router.apb_read(ref.ADDR_STATUS).rdata == 0
+    assert router.apb_read(ref.ADDR_CLKSTOP_SEEN).rdata == 0b1001
+
+
+def test_seen_follows_egress_term(router):
+    buffered, in_message, egress, waiting = idle_status()
+    egress[5] = 9
+    waiting[2][5] = True
+    router.clkstop_next(buffered, in_message, egress, waiting)
+    router.clkstop_next(*idle_status())
+    assert router.apb_read(ref.ADDR_CLKSTOP_SEEN).rdata == 1 << 2
+
+
+def test_seen_write_one_clears_and_zero_keeps(router):
+    router.clkstop_next(*stop(router, 0xFF))
+    router.clkstop_next(*idle_status())
+    assert not router.apb_write(ref.ADDR_CLKSTOP_SEEN, 0).slverr
+    assert router.apb_read(ref.ADDR_CLKSTOP_SEEN).rdata == 0xFF
+    assert not router.apb_write(ref.ADDR_CLKSTOP_SEEN, 0xFFFFFF00).slverr
+    assert router.apb_read(ref.ADDR_CLKSTOP_SEEN).rdata == 0xFF
+    assert not router.apb_write(ref.ADDR_CLKSTOP_SEEN + 2, 0x5A).slverr
+    assert router.apb_read(ref.ADDR_CLKSTOP_SEEN).rdata == 0xA5
+
+
+def test_seen_set_wins_over_clear_in_one_cycle(router):
+    router.clkstop_next(*stop(router, 0b0110))
+    router.clkstop_next(*stop(router, 0b0100), seen_clear=0b0110)
+    assert router.apb_read(ref.ADDR_CLKSTOP_SEEN).rdata == 0b0100
+
+
+def test_seen_masked_device_sets_nothing(router):
+    router.apb_write(ref.ADDR_CLKSTOP_EN, 0xFE)
+    router.clkstop_next(*stop(router, 0b11))
+    assert router.apb_read(ref.ADDR_CLKSTOP_SEEN).rdata == 0b10
+
+
+def test_seen_cleared_by_core_reset_and_not_set_by_its_level(router):
+    router.clkstop_next(*stop(router, 0xFF))
+    router.enter_core_reset()
+    assert router.apb_read(ref.ADDR_CLKSTOP_SEEN).slverr
+    assert router.clkstop_next(*idle_status()) == 0xFF
+    router.leave_core_reset()
+    assert router.apb_read(ref.ADDR_CLKSTOP_SEEN) == (0, False)
+    assert router.clkstop_next(*idle_status()) == 0
+    assert router.apb_read(ref.ADDR_CLKSTOP_SEEN) == (0, False)
+
+
 # REGISTERS
 
 def test_reset_values(router):
@@ -213,7 +278,7 @@
     assert router.apb_read(ref.ADDR_ROUTE + 4).rdata == 0xBF
 
 
-@pytest.mark.parametrize("addr", [0x018, 0x0FC, 0x160, 0x3FC, 0xC00, 0xFFC,
+@pytest.mark.parametrize("addr", [0x01C, 0x0FC, 0x160, 0x3FC, 0xC00, 0xFFC,
                                   0x400 + 4 * 64, 0x600 + 4 * 127])
 def test_unmapped_addresses_fail(router, addr):
     assert router.apb_read(addr) == (0, True)
diff -ruN a/model/xbr_reference.py b/model/xbr_reference.py
--- a/model/xbr_reference.py
+++ b/model/xbr_reference.py
@@ -18,6 +18,7 @@
 ADDR_ING_THRESHOLD = 0x00C
 ADDR_EG_THRESHOLD = 0x010
 ADDR_STATUS = 0x014
+ADDR_CLKSTOP_SEEN = 0x018
 ADDR_RX_OVERRUN = 0x100
 ADDR_RX_UNROUTED = 0x120
 ADDR_TX_BAD_CREDIT = 0x140
@@ -92,6 +93,7 @@
         self.route = [[(False, 0)] * self.route_depth for _ in range(TILES)]
         self.tx_credits = [[0] * self.route_depth for _ in range(PORTS)]
         self.clkstop = 0xFF
+        self.clkstop_seen = 0
 
     def enter_core_reset(self):
         self.core_in_reset = True
@@ -155,10 +157,11 @@
 
     # clock stop
 
-    def clkstop_next(self, buffered, in_message, egress_held, waiting):
+    def clkstop_next(self, buffered, in_message, egress_held, waiting, seen_clear=0):
         """Value of clkstop after its register: buffered[d] flits in port d's regions,
         in_message[d] port d inside a received message, egress_held[k] flits received by
-        output k and not yet sent, waiting[d][k] port d holds a flit for output k."""
+        output k and not yet sent, waiting[d][k] port d holds a flit for output k.
+        seen_clear is the mask of a CLKSTOP_SEEN write performed in the same cycle."""
         if self.core_in_reset:
             return 0xFF
         eg_above = [egress_held[k] > self.eg_threshold for k in range(PORTS)]
@@ -171,6 +174,8 @@
             if ingress or egress:
                 value |= 1 << d
         self.clkstop = value
+        # a stop in the cycle of a clear keeps its bit
+        self.clkstop_seen = (self.clkstop_seen & ~seen_clear & 0xFF) | value
         return value
 
     # APB
@@ -179,7 +184,7 @@
         addr &= 0xFFC
         fixed = {ADDR_ID: "ID", ADDR_CONFIG: "CONFIG", ADDR_CLKSTOP_EN: "CLKSTOP_EN",
                  ADDR_ING_THRESHOLD: "ING_THRESHOLD", ADDR_EG_THRESHOLD: "EG_THRESHOLD",
-                 ADDR_STATUS: "STATUS"}
+                 ADDR_STATUS: "STATUS", ADDR_CLKSTOP_SEEN: "CLKSTOP_SEEN"}
         if addr in fixed:
             return fixed[addr], None
         for base, name in ((ADDR_RX_OVERRUN, "RX_OVERRUN"), (ADDR_RX_UNROUTED, "RX_UNROUTED"),
@@ -209,6 +214,8 @@
             value = self.eg_threshold
         elif name == "STATUS":
             value = self.clkstop
+        elif name == "CLKSTOP_SEEN":
+            value = self.clkstop_seen
         elif name == "RX_OVERRUN":
             value = self.rx_overrun[index]
         elif name == "RX_UNROUTED":
@@ -236,6 +243,8 @@
             self.ing_threshold = data & 0x3FF
         elif name == "EG_THRESHOLD":
             self.eg_threshold = data & 0x1F
+        elif name == "CLKSTOP_SEEN":
+            self.clkstop_seen &= ~data & 0xFF
         elif name == "RX_OVERRUN":
             self.rx_overrun[index] = 0
         elif name == "RX_UNROUTED":

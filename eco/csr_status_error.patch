Change request on release 1.1: STATUS write answered with SLVERR, and a
sticky error flag in STATUS bit 2 (ERR), set by every request answered with
SLVERR and cleared by a STATUS read or the csr reset. The testbench follows
the interface document of release 1.2. Applied with patch -p1 from the
repository root by make eco-sources, to a copy in the build folder.

--- a/rtl/vce_top_csr.sv
+++ b/rtl/vce_top_csr.sv
@@ -107,7 +107,7 @@
     if (!rst_n)
       write_error <= 1'b0;
     else if (write_fire)
-      write_error <= ~write_mapped;
+      write_error <= ~write_mapped | (write_address == OFFSET_STATUS);
   end
 
   assign s_axil_bresp = {write_error, 1'b0};
@@ -167,6 +167,7 @@
   logic        read_pending_next;
   logic        read_error;
   logic        read_clk;
+  logic        status_error;
 
   assign read_take         = s_axil_arvalid & s_axil_arready;
   assign read_mapped       = is_mapped(s_axil_araddr);
@@ -175,7 +176,7 @@
   always_comb begin
     case (s_axil_araddr)
       OFFSET_CTRL:   read_value = {31'd0, ctrl_mode};
-      OFFSET_STATUS: read_value = {30'd0, status_hold, status_busy};
+      OFFSET_STATUS: read_value = {29'd0, status_error, status_hold, status_busy};
       OFFSET_OPS:    read_value = ops_count;
       OFFSET_ROWS:   read_value = rows_count;
       OFFSET_HOLDS:  read_value = holds_count;
@@ -202,6 +203,24 @@
 
   assign s_axil_rresp = {read_error, 1'b0};
 
+  // --------------------------------------------------------------------------
+  // STATUS.ERR
+  // --------------------------------------------------------------------------
+  logic error_set;
+  logic error_clear;
+
+  // A new error at the edge of a STATUS read stays set, since that read
+  // returns the flag from before the edge.
+  assign error_set   = (write_fire & (~write_mapped | write_address == OFFSET_STATUS)) | (read_take & ~read_mapped);
+  assign error_clear = read_take & (s_axil_araddr == OFFSET_STATUS);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      status_error <= 1'b0;
+    else
+      status_error <= error_set | (status_error & ~error_clear);
+  end
+
   // Registers are sampled at the edge that takes the read address
   vce_clock_gate u_read_gate (
     .clk       (clk),
--- a/tb/vce_tb.sv
+++ b/tb/vce_tb.sv
@@ -350,6 +350,7 @@
     bit          done;
     bit          in_core_reset;
     bit          want_core_reset;
+    int          want_error;
     string       label;
   } axi_access_t;
 
@@ -632,6 +633,7 @@
     axi_log[index].done          = 1'b0;
     axi_log[index].in_core_reset = 1'b0;
     axi_log[index].want_core_reset = 1'b0;
+    axi_log[index].want_error    = -1;
     axi_log[index].label         = label;
     return index;
   endfunction
@@ -669,6 +671,11 @@
     return addr[1:0] == 2'b00 && addr <= REG_HOLDS;
   endfunction
 
+  // STATUS is read-only, so a write to it gets SLVERR like an unmapped one
+  function automatic bit write_refused(logic [7:0] addr);
+    return !register_valid(addr) || addr == REG_STATUS;
+  endfunction
+
   // Write performed at the edge before bvalid was first seen
   function automatic void axi_write_performed(int index);
     axi_log[index].write_edge = cycle - 1;
@@ -866,7 +873,7 @@
           fail(-1, 0, 0, $sformatf("write at 0x%02h performed at edge %0d, handshakes ended at %0d",
                                    axi_log[index].addr, axi_log[index].write_edge, later));
         axi_log[index].resp       = s_bresp;
-        if (s_bresp !== (register_valid(axi_log[index].addr) ? RESP_OKAY : RESP_SLVERR))
+        if (s_bresp !== (write_refused(axi_log[index].addr) ? RESP_SLVERR : RESP_OKAY))
           fail(-1, 0, 0, $sformatf("write at 0x%02h got bresp %0d",
                                    axi_log[index].addr, s_bresp));
       end
@@ -1769,6 +1776,36 @@
     end
   endfunction
 
+  // STATUS.ERR as a read taken at edge `at` returns it. Every access answered
+  // with SLVERR sets it at its edge, and a STATUS read or a csr reset clears
+  // it. A set wins over a STATUS read at the same edge, and a csr reset
+  // clears everything up to its release.
+  function automatic bit error_at(int at);
+    int latest_set;
+    int latest_read;
+    int latest_reset;
+    latest_set   = -1;
+    latest_read  = -1;
+    latest_reset = -1;
+    for (int i = 0; i < axi_count; i++) begin
+      if (axi_log[i].write) begin
+        if (axi_log[i].write_edge >= 0 && axi_log[i].write_edge < at && write_refused(axi_log[i].addr) &&
+            axi_log[i].write_edge > latest_set)
+          latest_set = axi_log[i].write_edge;
+      end
+      else if (axi_log[i].addr_edge >= 0 && axi_log[i].addr_edge < at) begin
+        if (!register_valid(axi_log[i].addr) && axi_log[i].addr_edge > latest_set)
+          latest_set = axi_log[i].addr_edge;
+        if (axi_log[i].addr == REG_STATUS && axi_log[i].addr_edge > latest_read)
+          latest_read = axi_log[i].addr_edge;
+      end
+    end
+    foreach (csr_highs[i])
+      if (csr_highs[i] < at && csr_highs[i] > latest_reset)
+        latest_reset = csr_highs[i];
+    return latest_set >= 0 && latest_set >= latest_read && latest_set > latest_reset;
+  endfunction
+
   function automatic void check_status(int index);
     int          at;
     logic [31:0] value;
@@ -1779,8 +1816,10 @@
 
     at    = axi_log[index].addr_edge;
     value = axi_log[index].rdata;
-    if (value[31:2] != 0)
+    if (value[31:3] != 0)
       fail(-1, 0, 0, $sformatf("STATUS read %08h has reserved bits set", value));
+    if (!in_csr_reset_edge(at) && value[2] !== error_at(at))
+      fail(-1, 0, 0, $sformatf("STATUS.ERR %0d at edge %0d, expected %0d", value[2], at, error_at(at)));
 
     busy_sure = 1'b0;
     busy_free = 1'b1;
@@ -1867,8 +1906,13 @@
           fail(-1, 0, 0, $sformatf("CTRL read at edge %0d gave %08h, expected %0d", at, value, ctrl_at(at)));
       end
       else if (in_core_reset_window(at)) begin
-        if (value !== 32'h0)
-          fail(-1, 0, 0, $sformatf("register 0x%02h read %08h during core reset", axi_log[i].addr, value));
+        logic [31:0] expect_value;
+        expect_value = 32'h0;
+        if (axi_log[i].addr == REG_STATUS)
+          expect_value[2] = error_at(at);
+        if (value !== expect_value)
+          fail(-1, 0, 0, $sformatf("register 0x%02h read %08h during core reset, expected %08h",
+                                   axi_log[i].addr, value, expect_value));
       end
       else if (axi_log[i].addr == REG_STATUS)
         check_status(i);
@@ -1891,6 +1935,10 @@
         end
       end
 
+      if (axi_log[i].want_error >= 0 && axi_log[i].addr == REG_STATUS && value[2] !== axi_log[i].want_error[0])
+        fail(-1, 0, 0, $sformatf("STATUS read at edge %0d gave ERR %0d, the case expects %0d",
+                                 at, value[2], axi_log[i].want_error));
+
       // Cases carried by a labelled read
       if (axi_log[i].label != "") begin
         if (errors == errors_at_start)
@@ -2113,6 +2161,41 @@
     wait_axi_idle();
   endtask
 
+  function automatic int status_read(string label, int want_error, int start = 0);
+    int index;
+    index = axi_read(REG_STATUS, label, 0, 0, start);
+    axi_log[index].want_error = want_error;
+    return index;
+  endfunction
+
+  task automatic status_read_wait(string label, int want_error);
+    void'(status_read(label, want_error));
+    wait_axi_idle();
+  endtask
+
+  // A STATUS read taken at the edge that completes a write, with ERR set or
+  // clear before that edge
+  task automatic status_meets_write(logic [7:0] addr, bit error_before, string name);
+    int errors_at_start;
+    int start;
+    int write;
+    int read;
+
+    if (error_before)
+      axi_read_wait(8'h24);
+    errors_at_start = errors;
+    start = cycle + 6;
+    write = axi_write(addr, 32'h0000_0000, 4'hF, "", 0, 0, 0, start);
+    read  = status_read({name, ": the read returns ERR from before the edge"}, int'(error_before), start);
+    wait_axi_idle();
+    if (axi_log[write].write_edge < 0 || axi_log[write].write_edge != axi_log[read].addr_edge)
+      fail(-1, 0, 0, $sformatf("write at edge %0d and STATUS read at edge %0d did not meet",
+                               axi_log[write].write_edge, axi_log[read].addr_edge));
+    scripted_case({name, ": write and read at one edge"}, errors_at_start);
+    status_read_wait({name, ": ERR after the edge"}, int'(write_refused(addr)));
+    status_read_wait({name, ": ERR 0 after the next read"}, 0);
+  endtask
+
   // Every kind of mask at every SEW, then groups of 1 to 16 rows
   task automatic mask_kinds(bit mode, string prefix);
     for (int sew = 0; sew < 4; sew++) begin
@@ -2603,6 +2686,7 @@
 
   task automatic test_core_reset();
     int errors_at_start;
+    int k;
 
     // Mid-traffic
     errors_at_start = errors;
@@ -2652,6 +2736,14 @@
     wait_settled();
     wait_axi_idle();
     scripted_case("DR-8 DR-19 core reset during a hold with a carry pending", errors_at_start);
+
+    // STATUS.ERR is in the csr domain and stays through a core reset
+    axi_read_wait(8'h1C);
+    core_reset(24);
+    k = status_read("ERR kept through a core reset, BUSY and HOLD 0", 1);
+    axi_log[k].want_core_reset = 1'b1;
+    wait_axi_idle();
+    status_read_wait("ERR cleared by a STATUS read in core reset", 0);
   endtask
 
   // ==========================================================================
@@ -2693,6 +2785,7 @@
   task automatic test_axi();
     logic [7:0] counters [$];
     logic [7:0] bad [$];
+    int         errors_at_start;
     int         first;
     int         start;
     int         k;
@@ -2713,9 +2806,44 @@
     axi_write_wait(REG_CTRL, 32'hFFFF_FFFE, 4'h1);
     axi_read_wait(REG_CTRL, "CTRL cleared through byte 0");
 
-    // STATUS ignores writes
+    // STATUS write: SLVERR, nothing changed, ERR set
+    errors_at_start = errors;
     axi_write_wait(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
-    axi_read_wait(REG_STATUS, "STATUS ignores a write");
+    scripted_case("STATUS write answered with SLVERR", errors_at_start);
+    status_read_wait("STATUS write sets ERR and leaves BUSY and HOLD", 1);
+    read_all_registers("registers unchanged by a STATUS write");
+    wait_axi_idle();
+
+    // Each source of SLVERR sets ERR, a STATUS read clears it
+    axi_read_wait(8'h14);
+    status_read_wait("ERR set by a read of an unmapped offset", 1);
+    status_read_wait("ERR cleared by the STATUS read before", 0);
+    axi_write_wait(8'h14, 32'hFFFF_FFFF, 4'hF);
+    status_read_wait("ERR set by a write to an unmapped offset", 1);
+    status_read_wait("ERR cleared after an unmapped write", 0);
+    axi_write_wait(REG_STATUS, 32'h0000_0004, 4'h1);
+    status_read_wait("ERR set by a write to STATUS", 1);
+    status_read_wait("ERR cleared after a STATUS write", 0);
+    axi_read_wait(8'h06);
+    status_read_wait("ERR set by a read of a misaligned offset", 1);
+    status_read_wait("ERR cleared after a misaligned read", 0);
+
+    // OKAY accesses leave ERR as it is
+    axi_write_wait(REG_OPS, 32'h0000_0000, 4'hF);
+    axi_read_wait(REG_CTRL);
+    status_read_wait("ERR stays 0 through OKAY accesses", 0);
+    axi_write_wait(8'h30, 32'h0000_0000, 4'hF);
+    axi_write_wait(REG_ROWS, 32'h0000_0000, 4'hF);
+    axi_read_wait(REG_HOLDS);
+    axi_read_wait(8'h30);
+    axi_read_wait(REG_OPS);
+    status_read_wait("ERR stays 1 through OKAY accesses and a second error", 1);
+    status_read_wait("ERR cleared after OKAY accesses", 0);
+
+    // STATUS read and a write at one edge
+    status_meets_write(REG_STATUS, 1'b0, "STATUS read beside a STATUS write, ERR 0 before");
+    status_meets_write(8'h44, 1'b1, "STATUS read beside an unmapped write, ERR 1 before");
+    status_meets_write(REG_CTRL, 1'b1, "STATUS read beside a CTRL write, ERR 1 before");
 
     // Counters by whole words and by bytes
     axi_write_wait(REG_OPS, 32'h1234_5678, 4'hF);
@@ -2835,6 +2963,11 @@
       if ((op_accept[sweep[i]] > write_at) != (plan[sweep[i]].mode == axi_log[writes[i]].data[0]))
         fail(sweep[i], 0, 0, "bench took the wrong mode for a micro-op around a CTRL write");
     end
+
+    // ERR cleared by a csr reset
+    axi_write_wait(8'h3C, 32'hFFFF_FFFF, 4'hF);
+    csr_reset(12);
+    status_read_wait("ERR cleared by a csr reset", 0);
   endtask
 
   // ==========================================================================

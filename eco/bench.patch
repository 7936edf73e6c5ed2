diff -ru a/tb/zpe_tb.sv b/tb/zpe_tb.sv
--- a/tb/zpe_tb.sv	2026-12-29 20:56:59.942360370 +0000
+++ b/tb/zpe_tb.sv	2026-12-29 20:56:59.948722793 +0000
@@ -1233,6 +1233,202 @@
     end
   endtask
 
+  // EQUAL WRITES TO ELIDED PAGES
+  // A write whose written bytes all equal its elided page's pattern leaves
+  // the page elided. The bytes that a partial write leaves out are random.
+  function automatic logic [511:0] page_line(bit zero, logic [127:0] pattern);
+    return zero ? '0 : {4{pattern}};
+  endfunction
+
+  function automatic logic [511:0] outside_random(logic [511:0] line, logic [63:0] enables);
+    return (line & byte_mask(enables)) | (random_line() & ~byte_mask(enables));
+  endfunction
+
+  // One written byte differs from the page. Alone, no other lane writes its
+  // byte position, so only the compare with the pattern can see it. Among
+  // lanes, the other three lanes write that position correctly.
+  function automatic void push_one_byte_differs(logic [24:0] page, int line, logic [511:0] page_data, bit alone);
+    logic [63:0] enables;
+    logic [511:0] data;
+    int position;
+    int lane;
+    enables = random_partial_enables();
+    position = $urandom_range(15);
+    lane = $urandom_range(3);
+    for (int k = 0; k < 4; k++) enables[16 * k + position] = alone ? (k == lane) : 1'b1;
+    if (enables == '1) enables[(position + 1) % 16] = 1'b0;
+    data = outside_random(page_data, enables);
+    data[8 * (16 * lane + position) +: 8] = data[8 * (16 * lane + position) +: 8] ^ (8'h01 << $urandom_range(7));
+    push_partial(address_at(page, line), data, enables);
+  endfunction
+
+  function automatic void push_equal(logic [24:0] page, int line, logic [511:0] page_data, logic [63:0] enables);
+    push_partial(address_at(page, line), outside_random(page_data, enables), enables);
+  endfunction
+
+  // The last page shares its pattern set with the second, so that it takes
+  // way 1 when the set was free.
+  task automatic new_elided_pages(int count, output logic [24:0] pages[$], output bit zero[$],
+                                  output logic [127:0] patterns[$]);
+    logic [24:0] page;
+    pages.delete();
+    zero.delete();
+    patterns.delete();
+    for (int i = 0; i < count - 1; i++) pages.push_back(fresh_page());
+    page = pages[1] + 25'd256;
+    if (page inside {data_pages} || page inside {reserved_pages}) page = fresh_page();
+    reserved_pages.push_back(page);
+    pages.push_back(page);
+    for (int i = 0; i < count; i++) begin
+      zero.push_back(i % 2 == 0);
+      patterns.push_back(random_pattern());
+    end
+    commit_pages(pages, zero, patterns);
+  endtask
+
+  // The frees have left, so a write that is not absorbed materializes.
+  task automatic phase_equal_writes();
+    logic [24:0] pages[$];
+    bit zero[$];
+    logic [127:0] patterns[$];
+    logic [511:0] line;
+
+    new_elided_pages(6, pages, zero, patterns);
+    foreach (pages[i]) begin
+      line = page_line(zero[i], patterns[i]);
+      push_equal(pages[i], 3, line, random_partial_enables());
+      push_write(address_at(pages[i], 4), line);
+      push_equal(pages[i], 5, line, 64'h1 << $urandom_range(63));
+      push_equal(pages[i], 6, line, '0);
+      for (int l = 3; l <= 6; l++) push_read(address_at(pages[i], l));
+    end
+    wait_quiet("equal writes");
+    foreach (pages[i]) read_page_lines(pages[i], 4);
+    wait_quiet("equal writes, reads");
+    check_counters("equal writes");
+
+    // one written byte differs: each page materializes and reads the write
+    foreach (pages[i]) begin
+      line = page_line(zero[i], patterns[i]);
+      if (i < 4) begin
+        push_one_byte_differs(pages[i], 7, line, i < 2);
+      end else begin
+        line[8 * 37 +: 8] = line[8 * 37 +: 8] ^ 8'h40;
+        push_write(address_at(pages[i], 7), line);
+      end
+      push_read(address_at(pages[i], 7));
+    end
+    wait_quiet("one byte differs");
+    foreach (pages[i]) read_page_lines(pages[i], 2);
+    wait_quiet("one byte differs, reads");
+    check_counters("one byte differs");
+  endtask
+
+  // An equal write right behind the completing write meets the commit at
+  // R through the bypass, `gap` cycles after it.
+  task automatic phase_equal_at_commit();
+    logic [24:0] page;
+    logic [511:0] line;
+    for (int gap = 0; gap < 4; gap++) begin
+      for (int k = 0; k < 2; k++) begin
+        page = fresh_page();
+        line = page_line(k == 0, random_pattern());
+        for (int l = 0; l < 63; l++) push_write(address_at(page, l), line);
+        wait_quiet("equal at commit, 63 lines");
+        push_write(address_at(page, 63), line);
+        for (int g = 0; g < gap; g++) push_write(data_address(), random_line());
+        push_equal(page, $urandom_range(63), line, random_partial_enables());
+        push_equal(page, 63, line, 64'h0);
+        push_read(address_at(page, 20));
+        wait_quiet("equal at commit");
+        read_page_lines(page, 2);
+        wait_quiet("equal at commit, reads");
+      end
+    end
+    check_counters("equal at commit");
+  endtask
+
+  // Equal writes while the free waits behind its completing write on
+  // dram_req: the free is not cancelled and leaves afterwards.
+  task automatic phase_equal_free_held();
+    logic [24:0] page;
+    logic [511:0] line;
+    longint target;
+    for (int k = 0; k < 2; k++) begin
+      page = fresh_page();
+      line = page_line(k == 0, random_pattern());
+      for (int l = 0; l < 63; l++) push_write(address_at(page, l), line);
+      wait_quiet("equal while freeing, 63 lines");
+      control.dram_req_hold_low = 1;
+      cycles(2);
+      target = control.accepted_writes + 1;
+      push_write(address_at(page, 63), line);
+      while (control.accepted_writes < target) @(posedge clk);
+      target = control.accepted_writes + 2;
+      push_equal(page, 10, line, random_partial_enables());
+      push_write(address_at(page, 11), line);
+      while (control.accepted_writes < target) @(posedge clk);
+      push_read(address_at(page, 10));
+      cycles(40);
+      control.dram_req_hold_low = 0;
+      wait_quiet("equal while freeing");
+      read_page_lines(page, 4);
+      wait_quiet("equal while freeing, reads");
+    end
+    check_counters("equal while freeing");
+  endtask
+
+  // A tracked page is backed: a partial write drops its entry, even one that
+  // equals the candidate pattern or has no byte enabled, and the page does
+  // not commit.
+  task automatic phase_equal_tracked();
+    logic [24:0] page;
+    logic [511:0] line;
+    for (int k = 0; k < 4; k++) begin
+      page = fresh_page();
+      line = page_line(k % 2 == 0, random_pattern());
+      for (int l = 0; l < 63; l++) push_write(address_at(page, l), line);
+      push_equal(page, 63, line, k < 2 ? random_partial_enables() : 64'h0);
+      push_read(address_at(page, 63));
+      wait_quiet("equal to a tracked page");
+      read_page_lines(page, 3);
+      wait_quiet("equal to a tracked page, reads");
+    end
+    check_counters("equal to a tracked page");
+  endtask
+
+  // An equal write behind a materializing one waits for it and then goes to
+  // DRAM, or with the alloc refused completes with nothing written.
+  task automatic phase_equal_materializing();
+    logic [24:0] pages[$];
+    bit zero[$];
+    logic [127:0] patterns[$];
+    logic [511:0] line;
+
+    new_elided_pages(4, pages, zero, patterns);
+    foreach (pages[i]) begin
+      line = page_line(zero[i], patterns[i]);
+      if (i >= 2) control.refuse_next = 1;
+      push_one_byte_differs(pages[i], 30, line, 0);
+      push_equal(pages[i], 31, line, random_partial_enables());
+      push_equal(pages[i], 30, line, random_partial_enables());
+      push_read(address_at(pages[i], 31));
+      push_read(address_at(pages[i], 30));
+      wait_quiet("equal behind a materialization");
+      read_page_lines(pages[i], 2);
+      wait_quiet("equal behind a materialization, reads");
+    end
+    check_counters("equal behind a materialization");
+  endtask
+
+  task automatic phase_pattern_writes();
+    phase_equal_writes();
+    phase_equal_at_commit();
+    phase_equal_free_held();
+    phase_equal_tracked();
+    phase_equal_materializing();
+  endtask
+
   // Leaf lines hold stale states until their region is cleared, so every fill
   // in a region must follow its two clears on dram_req.
   task automatic phase_region_clear(int region);
@@ -1627,6 +1823,7 @@
     phase_leaf_sets();
     phase_victim_behind_commit();
     phase_installs_beside_reads();
+    phase_pattern_writes();
     check_counters("ordinary");
   endtask
 
@@ -2309,10 +2506,12 @@
     check_counters("during core reset");
     rst_n = 1;
     push_read(address_at(pages[0], 5));
+    push_equal(pages[3], 6, page_line(zero[3], patterns[3]), random_partial_enables());
     push_write(address_at(pages[1], 6), random_line());
     u_ahb.expect_register(REG_STATUS, STATUS_CORE_IN_RESET, STATUS_CORE_IN_RESET | STATUS_CORE_READY);
     wait_core_ready();
     check_counters("after core reset");
+    push_read(address_at(pages[3], 6));
     foreach (pages[i]) read_page_lines(pages[i], 3);
     push_write(address_at(pages[2], 9), random_line());
     push_read(address_at(pages[2], 9));
@@ -2418,13 +2617,18 @@
   // CONFIGURATION AND LEAF BASE
   int next_region = 16'h0100;
 
+  logic [24:0] region_page;
+  bit region_zero;
+  logic [127:0] region_pattern;
+
   task automatic commit_in_new_region(string where);
-    logic [24:0] page;
-    page = page_at(next_region, $urandom_range(511));
+    region_page = page_at(next_region, $urandom_range(511));
     next_region++;
-    push_page(page, $urandom_range(1), random_pattern());
+    region_zero = $urandom_range(1);
+    region_pattern = random_pattern();
+    push_page(region_page, region_zero, region_pattern);
     wait_quiet(where);
-    push_read(address_at(page, 0));
+    push_read(address_at(region_page, 0));
   endtask
 
   task automatic test_config();
@@ -2454,6 +2658,8 @@
 
     // hresetn alone keeps the latched base, and the first access after it answers
     pulse_reset(0, 1, reset_min_ns);
+    push_equal(region_page, 9, page_line(region_zero, region_pattern), random_partial_enables());
+    push_read(address_at(region_page, 9));
     u_ahb.expect_register(REG_CTRL, 32'h0, '1);
     u_ahb.expect_register(REG_LEAF_BASE, 32'h0, '1);
     expect_status(STATUS_CORE_READY | STATUS_BASE_LATCHED);

diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 06:35:51.337091204 +0000
+++ b/design.json	2026-12-26 06:35:51.342517780 +0000
@@ -86,7 +86,8 @@
       "+test=ordering",
       "+test=ordering +seed=2 +latency=6",
       "+test=regions",
-      "+test=cache"
+      "+test=cache",
+      "+test=cache_inv_fill"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/tb/flash_phy_model.sv b/tb/flash_phy_model.sv
--- a/tb/flash_phy_model.sv	2026-12-26 06:35:51.336540962 +0000
+++ b/tb/flash_phy_model.sv	2026-12-26 06:35:51.342052227 +0000
@@ -115,7 +115,8 @@
     burst_t burst;
     for (int k = 0; k < 8; k++)
       burst.beats[k] = {flash_byte(address + 2 * k + 1), flash_byte(address + 2 * k)};
-    burst.start_ns = $realtime + strobe_delay[DEVICE] * period_ns + $urandom_range(0, 9900) / 1000.0;
+    burst.start_ns = $realtime + strobe_delay[DEVICE] * period_ns +
+                     (strobe_phase_ns[DEVICE] < 0.0 ? $urandom_range(0, 9900) / 1000.0 : strobe_phase_ns[DEVICE]);
     bursts.push_back(burst);
     aborted = 0;
   endtask
diff -ruN a/tb/hyperram_phy_model.sv b/tb/hyperram_phy_model.sv
--- a/tb/hyperram_phy_model.sv	2026-12-26 06:35:51.336611234 +0000
+++ b/tb/hyperram_phy_model.sv	2026-12-26 06:35:51.342109334 +0000
@@ -143,7 +143,8 @@
     burst_t burst;
     for (int k = 0; k < 8; k++)
       burst.beats[k] = {ram_byte(address + 2 * k + 1), ram_byte(address + 2 * k)};
-    burst.start_ns = $realtime + strobe_delay[DEVICE] * period_ns + $urandom_range(0, 9900) / 1000.0;
+    burst.start_ns = $realtime + strobe_delay[DEVICE] * period_ns +
+                     (strobe_phase_ns[DEVICE] < 0.0 ? $urandom_range(0, 9900) / 1000.0 : strobe_phase_ns[DEVICE]);
     bursts.push_back(burst);
     aborted = 0;
   endtask
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh	2026-12-26 06:35:51.336679633 +0000
+++ b/tb/run.sh	2026-12-26 06:35:51.342167824 +0000
@@ -55,7 +55,7 @@
     esac
   done
 else
-  runs="workload resets_mem resets_apb errors registers wbuf_full fifo ordering ordering_fast regions cache"
+  runs="workload resets_mem resets_apb errors registers wbuf_full fifo ordering ordering_fast regions cache cache_inv_fill"
   gate_runs="ordering resets_mem"
 fi
 
diff -ruN a/tb/tb_sunchales_xip.sv b/tb/tb_sunchales_xip.sv
--- a/tb/tb_sunchales_xip.sv	2026-12-26 06:35:51.336806981 +0000
+++ b/tb/tb_sunchales_xip.sv	2026-12-26 06:35:51.342319137 +0000
@@ -1969,6 +1969,258 @@
   endtask
 
   // ==========================================================================
+  // Cache invalidation during line fills
+  // ==========================================================================
+
+  localparam bit [31:0] SWEEP_RAM   = RAM_DATA + 32'h0038_0000;
+  localparam bit [31:0] SWEEP_FLASH = FLASH + 32'h0038_0000;
+
+  typedef struct {
+    longint unsigned anchor;
+    longint unsigned phase;
+    longint unsigned ended;
+    longint unsigned invalidated;
+    longint unsigned ready;
+    bit              old_in_flight;
+    bit              stale;
+    bit              kept;
+  } sweep_t;
+
+  int              sweep_lines = 0;
+  bit              sweep_renewed;
+  int              rx_beats [2] = '{0, 0};
+  longint unsigned sweep_invalidated;
+  longint unsigned sweep_ready;
+  realtime         sweep_ready_ns = -1000.0;
+
+  always @(posedge rck_ram)
+    if (ram_rx_valid === 1'b1)
+      rx_beats[0]++;
+
+  always @(posedge rck_flash)
+    if (flash_rx_valid === 1'b1)
+      rx_beats[1]++;
+
+  function automatic string device_name(bit device);
+    return device ? "flash" : "HyperRAM";
+  endfunction
+
+  // Every word names its line, device, version and place in the line.
+  function automatic bit [31:0] sweep_word(int line, bit device, bit version, int word);
+    return {4'hA, 3'd0, device, 3'd0, version, 2'd0, word[1:0], line[15:0]};
+  endfunction
+
+  function automatic void sweep_load(bit device, longint unsigned base, int line, bit version);
+    bit [31:0] word;
+    for (int k = 0; k < 16; k++) begin
+      word = sweep_word(line, device, version, k / 4);
+      if (device)
+        flash_mem[base + k] = word[8 * (k % 4) +: 8];
+      else
+        ram_mem[base + k] = word[8 * (k % 4) +: 8];
+    end
+  endfunction
+
+  function automatic void sweep_renew(bit device, longint unsigned base, int line);
+    if (!sweep_renewed)
+      sweep_load(device, base, line, 1);
+    sweep_renewed = 1;
+  endfunction
+
+  // Cycle I begins at the 4th or 5th clk_mem edge after the pclk edge that
+  // samples the setup phase. The cycle is recorded under the edge that ends
+  // it, as a transfer's cycles are, and the earlier choice is kept.
+  task automatic sweep_invalidate(int delay, bit device, longint unsigned base, int line);
+    repeat (delay) @(posedge pclk);
+    #1;
+    sweep_renew(device, base, line);
+    u_apb.start(1, CTRL, 1);
+    @(posedge apb_psel);
+    @(posedge pclk);
+    repeat (5) @(posedge clk_mem);
+    sweep_invalidated = cycle;
+    wait (!u_apb.busy);
+    sweep_ready_ns = $realtime;
+    @(posedge clk_mem);
+    sweep_ready = cycle;
+    check(!u_apb.result_abandoned && !u_apb.result_error, "CTRL.CACHE_INV write ended in PSLVERR");
+  endtask
+
+  // A read on the system port that misses, and a CACHE_INV write a number of
+  // pclk cycles after the anchor. Without a read (read_at < 0) only the
+  // write is timed, and without a write (delay < 0) only the fill.
+  task automatic sweep_trial(bit device, int read_at, int delay, output sweep_t result);
+    bit [31:0] address;
+    bit [31:0] seen, old_word, new_word;
+    longint unsigned base;
+    int line, beats, offset, id, next [4], fetches;
+    longint unsigned fetched;
+    transfer_t t;
+
+    line = sweep_lines++;
+    address = (device ? SWEEP_FLASH : SWEEP_RAM) + 32'h1010 * line;
+    base = device ? address - FLASH : address - RAM_DATA;
+    sweep_load(device, base, line, 0);
+    sweep_renewed = 0;
+    result = '{default: 0};
+
+    // Writes of CACHE_INV are kept 1 us apart, as software must keep them.
+    if ($realtime < sweep_ready_ns + 1000.0)
+      #(sweep_ready_ns + 1000.0 - $realtime);
+    @(posedge pclk);
+    #1;
+    result.anchor = cycle;
+    if (read_at >= 0)
+      id = issue(S, 0, address + 8 * (line % 2), 3, 0, result.anchor + read_at);
+    beats = rx_beats[device];
+
+    // The device content changes behind the cache once the fill has fetched
+    // it, or just before the write if that comes first.
+    fork
+      if (delay >= 0)
+        sweep_invalidate(delay, device, base, line);
+      if (read_at >= 0) begin
+        while (!sweep_renewed && rx_beats[device] == beats)
+          @(posedge clk_mem);
+        sweep_renew(device, base, line);
+      end
+    join
+    if (delay >= 0) begin
+      result.invalidated = sweep_invalidated;
+      result.ready = sweep_ready;
+    end
+    if (read_at < 0)
+      return;
+
+    // reads that follow PREADY
+    if (delay >= 0)
+      for (int w = 0; w < 4; w++)
+        next[w] = issue(D, 0, address + 4 * w, 2, 0);
+
+    wait_done(id);
+    t = transfers[id];
+    result.phase = t.taken;
+    result.ended = t.ended;
+    offset = delay >= 0 ? int'(result.invalidated - t.taken) : 0;
+
+    // the read in flight returns either version of each word
+    check(t.done && !t.error, $sformatf("%s read %h ended in ERROR", device_name(device), t.address));
+    for (int j = 0; j < 2; j++) begin
+      seen = t.rdata[32 * j +: 32];
+      old_word = sweep_word(line, device, 0, 2 * (line % 2) + j);
+      new_word = sweep_word(line, device, 1, 2 * (line % 2) + j);
+      result.old_in_flight |= seen == old_word;
+      check(seen == old_word || seen == new_word,
+            $sformatf("%s read %h in flight at CACHE_INV returned %h, expected %h or %h (cycle I at %0d of the fill)",
+                      device_name(device), t.address + 4 * j, seen, old_word, new_word, offset));
+    end
+
+    if (delay >= 0)
+      for (int w = 0; w < 4; w++) begin
+        wait_done(next[w]);
+        t = transfers[next[w]];
+        new_word = sweep_word(line, device, 1, w);
+        result.stale |= t.rdata[31:0] != new_word;
+        check(t.done && !t.error && t.rdata[31:0] == new_word,
+              $sformatf("%s read %h after CACHE_INV returned %h, expected %h (cycle I at %0d of the fill)",
+                        device_name(device), t.address, t.rdata[31:0], new_word, offset));
+      end
+
+    ports_idle();
+    wait_cycles(12);
+
+    // A fill that started by cycle I leaves its line invalid, so the reads
+    // fetch the line again. One that started after cycle I is the only
+    // fetch. The cycles between the miss and the chip select are not judged.
+    fetches = 0;
+    fetched = NEVER;
+    foreach (phy_log[i])
+      if (phy_log[i].device == device && !phy_log[i].write && phy_log[i].address == base &&
+          phy_log[i].start >= result.anchor) begin
+        fetches++;
+        if (phy_log[i].start < fetched)
+          fetched = phy_log[i].start;
+      end
+    if (delay >= 0 && result.invalidated >= fetched) begin
+      result.kept = fetches < 2;
+      check(fetches == 2, $sformatf("%s line %h fetched %0d times, expected 2 (cycle I at %0d of the fill)",
+                                    device_name(device), address, fetches, offset));
+    end
+    if (delay >= 0 && result.invalidated < result.phase)
+      check(fetches == 1, $sformatf("%s line %h fetched %0d times, expected 1 (cycle I at %0d of the fill)",
+                                    device_name(device), address, fetches, offset));
+  endtask
+
+  task automatic run_cache_inv_fill();
+    sweep_t result;
+
+    map_ram();
+    skip_read_check[S] = 1;
+    skip_read_check[D] = 1;
+
+    for (int device = 0; device < 2; device++) begin
+      int fill, read_lag, write_lead, ready_lead, delay, first, last, trials;
+      int offset, counts [3], old_reads, stale_reads, kept_lines;
+      bit covered [int];
+
+      strobe_phase_ns[device] = $urandom_range(500, 9500) / 1000.0;
+
+      // fill length with no write about
+      sweep_trial(device, 2, -1, result);
+      fill = result.ended - result.phase;
+      read_lag = result.phase - result.anchor - 2;
+
+      // The write is delayed until the earliest read of the sweep ends
+      // before its cycle I.
+      delay = 0;
+      last = fill + 3;
+      forever begin
+        sweep_trial(device, -1, delay, result);
+        write_lead = result.invalidated - result.anchor;
+        ready_lead = result.ready - result.invalidated;
+        if (write_lead - read_lag - last >= 2)
+          break;
+        delay += (read_lag + last + 2 - write_lead) / 2 + 1;
+      end
+      first = -ready_lead - 2;
+
+      // sweep, the read one clk_mem cycle later each time
+      trials = 0;
+      counts = '{0, 0, 0};
+      old_reads = 0;
+      stale_reads = 0;
+      kept_lines = 0;
+      covered.delete();
+      for (int target = last; target >= first; target--) begin
+        sweep_trial(device, write_lead - read_lag - target, delay, result);
+        offset = result.invalidated - result.phase;
+        covered[offset] = 1;
+        trials++;
+        old_reads += result.old_in_flight;
+        stale_reads += result.stale;
+        kept_lines += result.kept;
+        if (result.ready <= result.phase)
+          counts[0]++;
+        else if (result.ready <= result.phase + fill)
+          counts[1]++;
+        else
+          counts[2]++;
+      end
+
+      for (int k = first; k <= last; k++)
+        check(covered.exists(k), $sformatf("%s sweep missed cycle I at %0d", device_name(device), k));
+      check(counts[0] > 0 && counts[1] > 0 && counts[2] > 0,
+            $sformatf("%s sweep did not reach both sides of the fill", device_name(device)));
+      $display("cache_inv_fill %s: fill of %0d cycles, cycle I at %0d to %0d of the fill, %0d trials",
+               device_name(device), fill, first, last, trials);
+      $display("cache_inv_fill %s: PREADY before the fill %0d, during %0d, after %0d",
+               device_name(device), counts[0], counts[1], counts[2]);
+      $display("cache_inv_fill %s: old data in flight in %0d trials, stale data after PREADY in %0d, line kept valid in %0d",
+               device_name(device), old_reads, stale_reads, kept_lines);
+    end
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
@@ -2014,17 +2266,18 @@
     wait_cycles(4);
 
     case (test)
-      "workload":   run_workload();
-      "resets_mem": run_resets_mem();
-      "resets_apb": run_resets_apb();
-      "errors":     run_errors();
-      "registers":  run_registers();
-      "wbuf_full":  run_wbuf_full();
-      "fifo":       run_fifo();
-      "ordering":   run_ordering();
-      "regions":    run_regions();
-      "cache":      run_cache();
-      default:      fail($sformatf("unknown test %s", test));
+      "workload":       run_workload();
+      "resets_mem":     run_resets_mem();
+      "resets_apb":     run_resets_apb();
+      "errors":         run_errors();
+      "registers":      run_registers();
+      "wbuf_full":      run_wbuf_full();
+      "fifo":           run_fifo();
+      "ordering":       run_ordering();
+      "regions":        run_regions();
+      "cache":          run_cache();
+      "cache_inv_fill": run_cache_inv_fill();
+      default:          fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
   end
diff -ruN a/tb/xip_tb_pkg.sv b/tb/xip_tb_pkg.sv
--- a/tb/xip_tb_pkg.sv	2026-12-26 06:35:51.336985025 +0000
+++ b/tb/xip_tb_pkg.sv	2026-12-26 06:35:51.342439122 +0000
@@ -54,7 +54,12 @@
   // reprogrammed outside the block.
   byte unsigned flash_revision = 0;
 
+  // bytes reprogrammed behind the block
+  byte unsigned flash_mem [longint unsigned];
+
   function automatic byte unsigned flash_byte(longint unsigned address);
+    if (flash_mem.exists(address))
+      return flash_mem[address];
     return byte'(address[7:0] ^ (address[15:8] * 3) ^ (address[23:16] * 7) ^ {address[25:24], 6'h15} ^
                  (flash_revision * (address[3:0] + 1)));
   endfunction
@@ -610,6 +615,10 @@
   bit  paused_burst [2] = '{0, 0};
   int  strobe_delay [2] = '{1, 1};
 
+  // A sweep holds the strobe at one phase to clk_mem, so that its fills
+  // keep their length. A negative phase is drawn anew for every burst.
+  real strobe_phase_ns [2] = '{-1.0, -1.0};
+
   function automatic void phy_started(bit device, bit write, longint unsigned address);
     phy_transaction_t p;
     p = '{device: device, write: write, address: address, start: cycle, finish: NEVER};

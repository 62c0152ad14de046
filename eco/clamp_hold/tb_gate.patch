diff -ruN a/tb/gate/clamp_probes.py b/tb/gate/clamp_probes.py
--- a/tb/gate/clamp_probes.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/gate/clamp_probes.py	2026-12-24 22:59:40.485803254 +0000
@@ -0,0 +1,89 @@
+#!/usr/bin/env python3
+# ============================================================================
+# clamp_probes.py    Clamp outputs and isolation register for a bench
+# ============================================================================
+
+import argparse
+import csv
+import fnmatch
+import os
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+import netlist  # noqa: E402
+from gate_probes import output_bits, sv_string  # noqa: E402
+
+
+def clamp_outputs(top, models, pattern, enable_pin):
+    clamps = []
+    for cell in top.instances:
+        if fnmatch.fnmatchcase(cell.name, pattern):
+            outputs = output_bits(models, cell)
+            if len(outputs) != 1:
+                raise netlist.NetlistError(f"clamp {cell.name} drives {len(outputs)} nets")
+            enable = [bit for bit in cell.pins.get(enable_pin, []) if bit is not netlist.CONSTANT]
+            if len(enable) != 1:
+                raise netlist.NetlistError(f"clamp {cell.name} has no net on pin {enable_pin}")
+            clamps.append((cell.name, outputs[0], enable[0]))
+    if not clamps:
+        raise netlist.NetlistError(f"no cell matches {pattern}")
+    return sorted(clamps, key=lambda item: item[0])
+
+
+def register_place(top, chains_file, register):
+    cells = {cell.name: cell for cell in top.instances}
+    with open(chains_file) as table:
+        for row in csv.DictReader(table, delimiter="\t"):
+            name = netlist.netlist_name(row["flop"])
+            if name.startswith(register + "$"):
+                q = [bit for bit in cells[name].pins.get("Q", []) if bit is not netlist.CONSTANT]
+                if len(q) != 1:
+                    raise netlist.NetlistError(f"{name} has no Q net")
+                return int(row["chain"]), int(row["position"]), name, q[0]
+    raise netlist.NetlistError(f"{register} is in no chain of {chains_file}")
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Write the clamp probes of a gate bench for one netlist.")
+    parser.add_argument("--netlist", required=True)
+    parser.add_argument("--models", nargs="+", required=True)
+    parser.add_argument("--chains", required=True)
+    parser.add_argument("--top", default=None)
+    parser.add_argument("--clamps", default="u_iso_*")
+    parser.add_argument("--enable-pin", default="B")
+    parser.add_argument("--register", default="u_pwr_seq.iso_n_q")
+    parser.add_argument("--out", required=True)
+    options = parser.parse_args()
+
+    try:
+        top = netlist.top_module(netlist.read_netlist(options.netlist), options.top)
+        models = netlist.read_models(options.models)
+        clamps = clamp_outputs(top, models, options.clamps, options.enable_pin)
+        chain, position, flop, q = register_place(top, options.chains, options.register)
+    except (netlist.NetlistError, OSError, KeyError, ValueError) as error:
+        print(f"clamp_probes: cannot write probes: {error}")
+        return 2
+
+    with open(options.out + ".new", "w") as handle:
+        handle.write("// Written by clamp_probes.py from the netlist and chain table; not edited by hand\n\n")
+        handle.write(f"localparam int    CLAMPS                = {len(clamps)};\n")
+        handle.write(f"localparam int    ISO_REGISTER_CHAIN    = {chain};\n")
+        handle.write(f"localparam int    ISO_REGISTER_POSITION = {position};\n")
+        handle.write(f"localparam string ISO_REGISTER_NAME     = {sv_string(flop)};\n\n")
+        handle.write(f"wire iso_register = dut.{q.text()};\n\n")
+        handle.write("wire [CLAMPS-1:0] clamp_out;\n")
+        for index, (name, bit, enable) in enumerate(clamps):
+            handle.write(f"assign clamp_out[{index}] = dut.{bit.text()};\n")
+        handle.write("\nwire [CLAMPS-1:0] clamp_enable;\n")
+        for index, (name, bit, enable) in enumerate(clamps):
+            handle.write(f"assign clamp_enable[{index}] = dut.{enable.text()};\n")
+        handle.write("\nstring clamp_name [CLAMPS] = '{\n")
+        handle.write(",\n".join(f"  {sv_string(name)}" for name, bit, enable in clamps))
+        handle.write("\n};\n")
+    os.replace(options.out + ".new", options.out)
+    print(f"clamp_probes: {options.out}: {len(clamps)} clamps, {flop} at chain {chain} position {position}")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/tb/gate/domain_off_tb.sv b/tb/gate/domain_off_tb.sv
--- a/tb/gate/domain_off_tb.sv	2026-12-24 22:59:36.181269077 +0000
+++ b/tb/gate/domain_off_tb.sv	2026-12-24 22:59:36.193479672 +0000
@@ -266,7 +266,7 @@
     checking = 1'b1;
     read_register(REG_ID, value);
     num_taps = value[7:0];
-    if (value[31:8] !== 24'h535403) begin
+    if (value[31:8] !== 24'h535404) begin
       $error("ID reads %h", value);
     end
     serve_while_off(OFF_CYCLES / 4);
diff -ruN a/tb/gate/enable_glitch_tb.sv b/tb/gate/enable_glitch_tb.sv
--- a/tb/gate/enable_glitch_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/gate/enable_glitch_tb.sv	2026-12-24 22:59:56.290165262 +0000
@@ -0,0 +1,181 @@
+// ============================================================================
+// enable_glitch_tb.sv    Clamp enable against scan_mode changes, with delays
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module enable_glitch_tb;
+
+  // --------------------------------------------------------------------------
+  // Ports
+  // --------------------------------------------------------------------------
+
+  localparam int      TOGGLES     = 200;
+  localparam int      GAP_MIN_PS  = 50;
+  localparam int      GAP_MAX_PS  = 3000;
+  localparam realtime SETTLE      = 20ns;
+  localparam realtime DELAY_LIMIT = 5ns;
+
+  // The functional clocks stay low, so that only the inputs driven here move
+  // the enable and the clamps.
+  logic        clk_core  = 1'b0;
+  logic        clk_smp   = 1'b0;
+  logic        rst_n     = 1'b0;
+  logic        pwr_good  = 1'b0;
+  logic        scan_en   = 1'b0;
+  logic        scan_mode = 1'b0;
+  logic [7:0]  scan_in   = '0;
+
+  wire         pkt_in_ready;
+  wire         pkt_out_valid;
+  wire  [31:0] pkt_out_data;
+  wire         pkt_out_last;
+  wire         tx_valid;
+  wire  [15:0] tx_data;
+  wire         pwr_off_req;
+  wire  [7:0]  scan_out;
+
+  sts_top dut (
+    .clk_core      (clk_core),
+    .clk_smp       (clk_smp),
+    .rst_n         (rst_n),
+    .pkt_in_valid  (1'b0),
+    .pkt_in_ready  (pkt_in_ready),
+    .pkt_in_data   (32'h0),
+    .pkt_in_last   (1'b0),
+    .pkt_out_valid (pkt_out_valid),
+    .pkt_out_ready (1'b1),
+    .pkt_out_data  (pkt_out_data),
+    .pkt_out_last  (pkt_out_last),
+    .smp_valid     (1'b0),
+    .smp_data      (96'h0),
+    .tx_valid      (tx_valid),
+    .tx_data       (tx_data),
+    .tx_ready      (1'b1),
+    .pwr_off_req   (pwr_off_req),
+    .pwr_good      (pwr_good),
+    .scan_en       (scan_en),
+    .scan_mode     (scan_mode),
+    .scan_in       (scan_in),
+    .scan_out      (scan_out)
+  );
+
+  `include "clamp_probes.svh"
+
+  // Net of revision 0x04 driven by spare_08_inv_4_0, the root of the
+  // buffer tree to the clamps' enable pins
+  wire enable = dut._0097_;
+
+  // --------------------------------------------------------------------------
+  // Edge counts
+  // --------------------------------------------------------------------------
+
+  int      enable_edges = 0;
+  int      pin_edges    = 0;
+  int      out_edges    = 0;
+  int      faults       = 0;
+  realtime last_change  = 0;
+
+  always @(enable) begin
+    enable_edges++;
+    last_change = $realtime;
+  end
+
+  for (genvar index = 0; index < CLAMPS; index++) begin : g_watch
+    always @(clamp_enable[index]) pin_edges++;
+    always @(clamp_out[index])    out_edges++;
+  end
+
+  task automatic clear_counts();
+    enable_edges = 0;
+    pin_edges    = 0;
+    out_edges    = 0;
+  endtask
+
+  task automatic fault(string message);
+    faults++;
+    $error("%s", message);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Controls
+  // --------------------------------------------------------------------------
+  // A step must move the enable once, to the expected value, after a delay
+  // of the cells and wires. A zero delay means that the SDF was not applied.
+
+  task automatic step(string name, ref logic signal, input logic value, input logic expected);
+    realtime start;
+    clear_counts();
+    start  = $realtime;
+    signal = value;
+    #(SETTLE);
+    $display("enable glitch: %s: enable %b after %0.3f ns, %0d enable edges, %0d pin edges",
+             name, enable, last_change - start, enable_edges, pin_edges);
+    if (enable !== expected || enable_edges != 1)
+      fault($sformatf("%s did not move the enable to %b once", name, expected));
+    else if (last_change - start <= 0 || last_change - start > DELAY_LIMIT)
+      fault($sformatf("%s moved the enable after %0.3f ns", name, last_change - start));
+    if (clamp_enable !== {CLAMPS{expected}})
+      fault($sformatf("%s left enable pins at %h", name, clamp_enable));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Sequence
+  // --------------------------------------------------------------------------
+
+  bit iso_low;
+
+  initial begin
+    iso_low = $test$plusargs("iso_low");
+
+    #100ns rst_n = 1'b1;
+    #100ns;
+    force dut.\u_pwr_seq.iso_n_q = 1'b1;
+    pwr_good = 1'b1;
+    #50ns;
+    $display("enable glitch: %0d clamps, enable %b, enable pins %h, iso_n_q %b",
+             CLAMPS, enable, clamp_enable, iso_register);
+    if (enable !== 1'b1 || clamp_enable !== {CLAMPS{1'b1}})
+      fault("enable not high with pwr_good and iso_n_q high");
+
+    step("pwr_good fall", pwr_good, 1'b0, 1'b0);
+    step("pwr_good rise", pwr_good, 1'b1, 1'b1);
+
+    // Toggles with the enable held. The bad run forces iso_n_q low instead,
+    // so that scan_mode alone drives the enable.
+    if (iso_low) begin
+      force dut.\u_pwr_seq.iso_n_q = 1'b0;
+      #(SETTLE);
+    end
+    clear_counts();
+    for (int toggle = 0; toggle < TOGGLES; toggle++) begin
+      scan_mode = ~scan_mode;
+      #($urandom_range(GAP_MIN_PS, GAP_MAX_PS) * 1ps);
+    end
+    scan_mode = 1'b0;
+    #(SETTLE);
+    $display("enable glitch: %0d scan_mode changes %0d to %0d ps apart with iso_n_q %s: %0d enable edges, %0d pin edges, %0d clamp output changes",
+             TOGGLES + 1, GAP_MIN_PS, GAP_MAX_PS, iso_low ? "low" : "high", enable_edges, pin_edges, out_edges);
+    if (enable_edges + pin_edges + out_edges != 0)
+      fault($sformatf("%0d enable, %0d pin and %0d clamp output edges during the scan_mode toggles",
+                      enable_edges, pin_edges, out_edges));
+
+    // With iso_n_q low, scan_mode must reach the enable, which shows that
+    // the watch sees the path that the toggles exercise.
+    force dut.\u_pwr_seq.iso_n_q = 1'b0;
+    #(SETTLE);
+    step("scan_mode rise with iso_n_q low", scan_mode, 1'b1, 1'b1);
+    step("scan_mode fall with iso_n_q low", scan_mode, 1'b0, 1'b0);
+    release dut.\u_pwr_seq.iso_n_q ;
+
+    if (faults != 0) $fatal(1, "ENABLE GLITCH FAIL: %0d faults", faults);
+    $display("ENABLE GLITCH PASS");
+    $finish;
+  end
+
+  initial begin
+    #1ms;
+    $fatal(1, "ENABLE GLITCH FAIL: watchdog");
+  end
+
+endmodule
diff -ruN a/tb/gate/power_cycle_tb.sv b/tb/gate/power_cycle_tb.sv
--- a/tb/gate/power_cycle_tb.sv	2026-12-24 22:59:36.182161050 +0000
+++ b/tb/gate/power_cycle_tb.sv	2026-12-24 22:59:36.193803149 +0000
@@ -412,7 +412,7 @@
     // Domain off from reset
     read_register(REG_ID, value);
     num_taps = value[7:0];
-    if (value[31:8] !== 24'h535403) begin
+    if (value[31:8] !== 24'h535404) begin
       $fatal(1, "POWER CYCLE FAIL: ID reads %h", value);
     end
     load_case("one_seg", num_taps);
diff -ruN a/tb/gate/reset_tb.sv b/tb/gate/reset_tb.sv
--- a/tb/gate/reset_tb.sv	2026-12-24 22:59:36.182361796 +0000
+++ b/tb/gate/reset_tb.sv	2026-12-24 22:59:36.194077242 +0000
@@ -162,7 +162,7 @@
     // One register access once the port is ready
     repeat (8) @(negedge clk_core);
     read_register(REG_ID, value);
-    if (value[31:8] !== 24'h535403) begin
+    if (value[31:8] !== 24'h535404) begin
       $error("ID reads %h after the reset", value);
     end
     while (checked_points < 2 * CHECK_CYCLES) @(negedge clk_core);
diff -ruN a/tb/gate/scan_domain_off_tb.sv b/tb/gate/scan_domain_off_tb.sv
--- a/tb/gate/scan_domain_off_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/gate/scan_domain_off_tb.sv	2026-12-24 22:59:36.194301423 +0000
@@ -0,0 +1,360 @@
+// ============================================================================
+// scan_domain_off_tb.sv    Test mode with the switched domain off
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module scan_domain_off_tb;
+
+  // --------------------------------------------------------------------------
+  // Clocks and ports
+  // --------------------------------------------------------------------------
+
+  localparam realtime CORE_HALF       = 3.571ns;
+  localparam realtime SMP_HALF        = 4.006ns;
+  localparam realtime SHIFT_HALF      = 20ns;
+  localparam int      OFF_BLOCKS      = 5;
+  localparam int      OFF_SHIFTS      = 100;
+  localparam int      POWER_UP_SHIFTS = 4;
+  localparam int      EXIT_CYCLES     = 64;
+
+  // The functional clocks park low when stopped. The tester's shift clock
+  // drives both clock ports in phase, and its entry clock clk_core alone.
+  bit   clocks_run = 1'b1;
+  logic core_run   = 1'b0;
+  logic smp_run    = 1'b0;
+  logic shift_clk  = 1'b0;
+  logic entry_clk  = 1'b0;
+
+  always #(CORE_HALF) core_run = clocks_run ? ~core_run : 1'b0;
+  always #(SMP_HALF)  smp_run  = clocks_run ? ~smp_run  : 1'b0;
+
+  wire         clk_core = core_run | shift_clk | entry_clk;
+  wire         clk_smp  = smp_run  | shift_clk;
+  logic        rst_n         = 1'b0;
+  logic        pkt_in_valid  = 1'b0;
+  logic [31:0] pkt_in_data   = '0;
+  logic        pkt_in_last   = 1'b0;
+  logic        pkt_out_ready = 1'b1;
+  logic        smp_valid     = 1'b0;
+  logic [95:0] smp_data      = '0;
+  logic        tx_ready      = 1'b1;
+  logic        pwr_good      = 1'b0;
+  logic        scan_en       = 1'b0;
+  logic        scan_mode     = 1'b0;
+  logic [7:0]  scan_in       = '0;
+
+  wire         pkt_in_ready;
+  wire         pkt_out_valid;
+  wire  [31:0] pkt_out_data;
+  wire         pkt_out_last;
+  wire         tx_valid;
+  wire  [15:0] tx_data;
+  wire         pwr_off_req;
+  wire  [7:0]  scan_out;
+
+  sts_top dut (
+    .clk_core      (clk_core),
+    .clk_smp       (clk_smp),
+    .rst_n         (rst_n),
+    .pkt_in_valid  (pkt_in_valid),
+    .pkt_in_ready  (pkt_in_ready),
+    .pkt_in_data   (pkt_in_data),
+    .pkt_in_last   (pkt_in_last),
+    .pkt_out_valid (pkt_out_valid),
+    .pkt_out_ready (pkt_out_ready),
+    .pkt_out_data  (pkt_out_data),
+    .pkt_out_last  (pkt_out_last),
+    .smp_valid     (smp_valid),
+    .smp_data      (smp_data),
+    .tx_valid      (tx_valid),
+    .tx_data       (tx_data),
+    .tx_ready      (tx_ready),
+    .pwr_off_req   (pwr_off_req),
+    .pwr_good      (pwr_good),
+    .scan_en       (scan_en),
+    .scan_mode     (scan_mode),
+    .scan_in       (scan_in),
+    .scan_out      (scan_out)
+  );
+
+  `include "supply_probes.svh"
+  `include "scan_probes.svh"
+  `include "clamp_probes.svh"
+
+  // --------------------------------------------------------------------------
+  // Unknown values with the domain off
+  // --------------------------------------------------------------------------
+
+  bit    domain_off     = 1'b0;
+  string step           = "reset";
+  int    checked_cycles = 0;
+  int    unknown_cycles = 0;
+  int    clamp_changes  = 0;
+  int    faults         = 0;
+
+  function automatic string unknown_clamps();
+    string found = "";
+    int    shown = 0;
+    for (int index = 0; index < CLAMPS; index++) begin
+      if ($isunknown(clamp_out[index])) begin
+        if (shown < 4) found = {found, " ", clamp_name[index]};
+        shown++;
+      end
+    end
+    if (shown > 4) found = {found, $sformatf(" and %0d more", shown - 4)};
+    return found;
+  endfunction
+
+  // Every change of a clamp output counts, not only the values at the cycle
+  // checks, so that a pulse to X between two checks is seen too.
+  always @(clamp_out) begin
+    if (domain_off && $isunknown(clamp_out)) begin
+      clamp_changes++;
+      if (clamp_changes <= 10) begin
+        $error("clamp output unknown with the domain off (%s):%s", step, unknown_clamps());
+      end
+    end
+  end
+
+  task automatic check_off();
+    string found = "";
+    if ($isunknown(pkt_in_ready))  found = {found, " pkt_in_ready"};
+    if ($isunknown(pkt_out_valid)) found = {found, " pkt_out_valid"};
+    if ($isunknown(pkt_out_data))  found = {found, " pkt_out_data"};
+    if ($isunknown(pkt_out_last))  found = {found, " pkt_out_last"};
+    if ($isunknown(tx_valid))      found = {found, " tx_valid"};
+    if ($isunknown(tx_data))       found = {found, " tx_data"};
+    if ($isunknown(pwr_off_req))   found = {found, " pwr_off_req"};
+    if ($isunknown(scan_out))      found = {found, " scan_out"};
+    if ($isunknown(clamp_out))     found = {found, unknown_clamps()};
+    if ($isunknown(aon_state)) begin
+      int shown = 0;
+      for (int index = 0; index < AON_STATE_BITS && shown < 4; index++) begin
+        if ($isunknown(aon_state[index])) begin
+          found = {found, " ", aon_state_name[index]};
+          shown++;
+        end
+      end
+    end
+    checked_cycles++;
+    if (found != "") begin
+      unknown_cycles++;
+      if (unknown_cycles <= 10) begin
+        $error("unknown with the domain off (%s):%s", step, found);
+      end
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Tester steps
+  // --------------------------------------------------------------------------
+
+  task automatic fault(input string message);
+    faults++;
+    $error("%s", message);
+  endtask
+
+  task automatic functional_cycles(input int cycles);
+    repeat (cycles) begin
+      @(negedge clk_core);
+      if (domain_off) check_off();
+    end
+  endtask
+
+  task automatic pause(input int halves);
+    #(halves * SHIFT_HALF);
+    if (domain_off) check_off();
+  endtask
+
+  task automatic shift_edge();
+    #(SHIFT_HALF);
+    shift_clk = 1'b1;
+    #(SHIFT_HALF);
+    shift_clk = 1'b0;
+    if (domain_off) check_off();
+  endtask
+
+  task automatic entry_edge();
+    #(SHIFT_HALF);
+    entry_clk = 1'b1;
+    #(SHIFT_HALF);
+    entry_clk = 1'b0;
+    if (domain_off) check_off();
+  endtask
+
+  task automatic capture_edge();
+    scan_en = 1'b0;
+    pause(2);
+    shift_edge();
+    scan_en = 1'b1;
+    pause(2);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Sequence
+  // --------------------------------------------------------------------------
+
+  localparam int LOAD_SHIFTS   = LONGEST_CHAIN + 28;
+  localparam int UNLOAD_SHIFTS = LONGEST_CHAIN;
+
+  bit pattern [CHAINS][LOAD_SHIFTS + UNLOAD_SHIFTS];
+  int compared   [CHAINS];
+  int mismatches [CHAINS];
+
+  int   exit_shift;
+  int   exit_checked;
+  int   exit_unknown;
+  logic iso_at_fall;
+  int   wrong_bits = 0;
+
+  initial begin
+    switched_supply_off();
+    #100ns;
+    rst_n = 1'b1;
+
+    // Reset with the domain off, functional clocks
+    step = "functional";
+    functional_cycles(8);
+    domain_off = 1'b1;
+    functional_cycles(32);
+    if (pwr_off_req !== 1'b1) begin
+      fault($sformatf("pwr_off_req is %b with the domain off after reset", pwr_off_req));
+    end
+
+    // Test entry with pwr_good low
+    @(negedge clk_core);
+    clocks_run    = 1'b0;
+    pkt_out_ready = 1'b0;
+    tx_ready      = 1'b0;
+    pause(4);
+    step = "scan_mode rise";
+    scan_mode = 1'b1;
+    pause(4);
+    step = "entry";
+    scan_en = 1'b1;
+    pause(2);
+    repeat (2) entry_edge();
+
+    // Shift and capture with the domain off
+    for (int block = 0; block < OFF_BLOCKS; block++) begin
+      step = $sformatf("shift block %0d", block);
+      repeat (OFF_SHIFTS) begin
+        scan_in = $urandom;
+        shift_edge();
+      end
+      if (block + 1 < OFF_BLOCKS) begin
+        step = $sformatf("capture %0d", block);
+        capture_edge();
+      end
+    end
+    domain_off = 1'b0;
+    $display("scan domain off: off phase of %0d shift and %0d capture edges, %0d cycles checked, %0d with an unknown value",
+             OFF_BLOCKS * OFF_SHIFTS, OFF_BLOCKS - 1, checked_cycles, unknown_cycles);
+
+    // Power-up under shift. The supply returns with every switched flop
+    // unknown, and pwr_good rises two or more shift edges ahead of the next
+    // capture edge.
+    step = "power-up";
+    switched_supply_on();
+    pause(2);
+    pwr_good = 1'b1;
+    repeat (POWER_UP_SHIFTS) begin
+      scan_in = $urandom;
+      shift_edge();
+    end
+    capture_edge();
+
+    // Load of every chain, then the unload compared through the clamps. Bit
+    // s enters before shift edge s and leaves a chain of length L after
+    // edge s + L - 1.
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      compared[chain]   = 0;
+      mismatches[chain] = 0;
+    end
+    for (int shift = 0; shift < LOAD_SHIFTS + UNLOAD_SHIFTS; shift++) begin
+      for (int chain = 0; chain < CHAINS; chain++) begin
+        pattern[chain][shift] = $urandom;
+        scan_in[chain] = pattern[chain][shift];
+      end
+      shift_edge();
+      if (shift >= LOAD_SHIFTS) begin
+        for (int chain = 0; chain < CHAINS; chain++) begin
+          compared[chain]++;
+          if (scan_out[chain] !== pattern[chain][shift - CHAIN_LENGTH[chain] + 1]) begin
+            mismatches[chain]++;
+            if (mismatches[chain] == 1) begin
+              $error("chain %0d: scan_out is %b after shift %0d, pattern bit %0d was %b", chain, scan_out[chain],
+                     shift, shift - CHAIN_LENGTH[chain] + 1, pattern[chain][shift - CHAIN_LENGTH[chain] + 1]);
+            end
+          end
+        end
+      end
+    end
+    for (int chain = 0; chain < CHAINS; chain++) begin
+      $display("chain %0d: %4d flops, %4d bits compared after %0d load edges, %4d wrong", chain, CHAIN_LENGTH[chain],
+               compared[chain], LOAD_SHIFTS, mismatches[chain]);
+    end
+
+    // Supply lost in test mode, then chain 0 loaded with the isolation
+    // register high. pwr_good falls half a shift period ahead of the supply.
+    step = "power-down";
+    exit_checked = checked_cycles;
+    exit_unknown = unknown_cycles + clamp_changes;
+    pwr_good   = 1'b0;
+    domain_off = 1'b1;
+    pause(1);
+    switched_supply_off();
+    pause(1);
+    step = "exit load";
+    exit_shift = CHAIN_LENGTH[ISO_REGISTER_CHAIN] - 1 - ISO_REGISTER_POSITION;
+    for (int shift = 0; shift < CHAIN_LENGTH[ISO_REGISTER_CHAIN]; shift++) begin
+      scan_in = $urandom;
+      if (shift == exit_shift) scan_in[ISO_REGISTER_CHAIN] = 1'b1;
+      shift_edge();
+    end
+    if (iso_register !== 1'b1) begin
+      fault($sformatf("%s is %b after the exit load, not 1", ISO_REGISTER_NAME, iso_register));
+    end
+
+    // Test exit with the domain off
+    step = "exit";
+    scan_en = 1'b0;
+    pause(2);
+    if (iso_register !== 1'b1 || pwr_good !== 1'b0) begin
+      fault($sformatf("%s is %b and pwr_good %b ahead of the scan_mode fall", ISO_REGISTER_NAME, iso_register,
+                      pwr_good));
+    end
+    iso_at_fall = iso_register;
+    scan_mode   = 1'b0;
+    pause(2);
+    pkt_out_ready = 1'b1;
+    tx_ready      = 1'b1;
+    clocks_run    = 1'b1;
+    step = "after the exit";
+    functional_cycles(EXIT_CYCLES);
+    if (pwr_off_req !== 1'b1) begin
+      fault($sformatf("pwr_off_req is %b after the exit with the domain off", pwr_off_req));
+    end
+    domain_off = 1'b0;
+    $display("scan domain off: exit phase of %0d shift edges and %0d cycles, %s %b at the scan_mode fall, %0d cycles checked, %0d unknown cycles and clamp changes",
+             CHAIN_LENGTH[ISO_REGISTER_CHAIN], EXIT_CYCLES, ISO_REGISTER_NAME, iso_at_fall,
+             checked_cycles - exit_checked, unknown_cycles + clamp_changes - exit_unknown);
+
+    for (int chain = 0; chain < CHAINS; chain++) wrong_bits += mismatches[chain];
+    $display("scan domain off: %0d clamps, %0d cycles checked with the domain off, %0d with an unknown value, %0d clamp changes to unknown, %0d wrong unload bits, %0d faults",
+             CLAMPS, checked_cycles, unknown_cycles, clamp_changes, wrong_bits, faults);
+    if (unknown_cycles != 0 || clamp_changes != 0 || wrong_bits != 0 || faults != 0) begin
+      $fatal(1, "SCAN DOMAIN OFF FAIL: %0d unknown cycles, %0d clamp changes to unknown, %0d wrong unload bits, %0d faults",
+             unknown_cycles, clamp_changes, wrong_bits, faults);
+    end
+    $display("SCAN DOMAIN OFF PASS");
+    $finish;
+  end
+
+  initial begin
+    #1ms;
+    $fatal(1, "SCAN DOMAIN OFF FAIL: watchdog");
+  end
+
+endmodule
diff -ruN a/tb/gate/scan_shift_tb.sv b/tb/gate/scan_shift_tb.sv
--- a/tb/gate/scan_shift_tb.sv	2026-12-24 22:59:36.182444812 +0000
+++ b/tb/gate/scan_shift_tb.sv	2026-12-24 22:59:36.194675264 +0000
@@ -22,7 +22,9 @@
   logic        smp_valid     = 1'b0;
   logic [95:0] smp_data      = '0;
   logic        tx_ready      = 1'b0;
-  logic        pwr_good      = 1'b0;
+  // Power good is seen, because the clamps of chains 1 to 7 stay closed
+  // while pwr_good is low.
+  logic        pwr_good      = 1'b1;
   logic        scan_en       = 1'b1;
   logic        scan_mode     = 1'b1;
   logic [7:0]  scan_in       = '0;
diff -ruN a/tb/gate/secure_scan_tb.sv b/tb/gate/secure_scan_tb.sv
--- a/tb/gate/secure_scan_tb.sv	2026-12-24 22:59:36.182615933 +0000
+++ b/tb/gate/secure_scan_tb.sv	2026-12-24 22:59:36.194950560 +0000
@@ -20,7 +20,7 @@
   localparam logic [7:0]   REG_KEY0  = 8'h00;
   localparam logic [7:0]   REG_CTR0  = 8'h04;
   localparam logic [127:0] COUNTER   = 128'hf0f1f2f3_f4f5f6f7_f8f9fafb_fcfdfeff;
-  localparam logic [31:0]  RESET_ID  = 32'h53540330;
+  localparam logic [31:0]  RESET_ID  = 32'h53540430;
 
   // The functional clocks park low when stopped. The tester's shift clock
   // drives both clock ports in phase, and its entry clock clk_core alone.

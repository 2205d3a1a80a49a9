--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -28,6 +28,7 @@
     logic [11:0] address;
     logic [31:0] data;
     logic [2:0]  size;
+    bit          error;
     int          id;
   } transfer_t;
 
@@ -46,8 +47,14 @@
   int          reset_cycles  = 0;
   int          since_release = 0;
   int          first_address = -1;
+  int          data_cycles   = 0;
   logic [31:0] read_data [int];
 
+  // Direct driving
+  bit          direct       = 1'b0;
+  bit          direct_taken = 1'b0;
+  logic [31:0] direct_data  = '0;
+
   initial begin
     fabric_rst_n  = 1'b0;
     hsel          = 1'b0;
@@ -59,8 +66,8 @@
     hprot         = 4'b0011;
     hwdata        = '0;
     hready        = 1'b1;
-    address_phase = '{1'b0, 12'd0, 32'd0, 3'd2, 0};
-    data_phase    = '{1'b0, 12'd0, 32'd0, 3'd2, 0};
+    address_phase = '{1'b0, 12'd0, 32'd0, 3'd2, 1'b0, 0};
+    data_phase    = '{1'b0, 12'd0, 32'd0, 3'd2, 1'b0, 0};
   end
 
   task automatic report(string message);
@@ -71,8 +78,8 @@
 
   // Transfers
   function automatic int queue_transfer(bit write, logic [11:0] address, logic [31:0] data,
-                                        logic [2:0] size = 3'd2);
-    requests.push_back('{write, address, data, size, next_id});
+                                        logic [2:0] size = 3'd2, bit error = 1'b0);
+    requests.push_back('{write, address, data, size, error, next_id});
     next_id++;
     return next_id;
   endfunction
@@ -93,6 +100,20 @@
     data = read_data[count - 1];
   endtask
 
+  // Transfers that must get ERROR. A read returns hrdata of the first ERROR
+  // cycle, because the second carries 0.
+  task automatic write_unsupported(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
+    wait_for(queue_transfer(1'b1, address, data, size, 1'b1));
+  endtask
+
+  task automatic read_unsupported(logic [11:0] address, output logic [31:0] data,
+                                  input logic [2:0] size = 3'd2);
+    int count;
+    count = queue_transfer(1'b0, address, 32'd0, size, 1'b1);
+    wait_for(count);
+    data = read_data[count - 1];
+  endtask
+
   // Reset is released between edges. The first edge after it registers the
   // release, and a queued transfer takes the address phase at the next edge,
   // the earliest that a master leaving the same reset can reach.
@@ -102,7 +123,81 @@
       @(negedge clock);
   endtask
 
-  always @(negedge clock) begin
+  // Bus handed to the caller
+  task automatic direct_begin();
+    wait_for(next_id);
+    @(negedge clock);
+    direct       = 1'b1;
+    direct_taken = 1'b0;
+  endtask
+
+  // Bus handed back after an IDLE cycle
+  task automatic direct_end();
+    hsel         = 1'b0;
+    htrans       = IDLE;
+    hwrite       = 1'b0;
+    hsize        = 3'd2;
+    hburst       = 3'd0;
+    hprot        = 4'b0011;
+    hready       = hreadyout;
+    direct       = 1'b0;
+  endtask
+
+  task automatic present_reset(bit asserted);
+    fabric_rst_n = !asserted;
+  endtask
+
+  // Address phase of this cycle. other_wait holds hready low, as another
+  // slave's wait state would.
+  task automatic present(logic [1:0] trans, bit write = 1'b0, logic [11:0] address = 12'h000,
+                         logic [2:0] size = 3'd2, logic [31:0] data = 32'd0, bit select = 1'b1,
+                         bit other_wait = 1'b0, logic [2:0] burst = 3'd0,
+                         logic [3:0] protection = 4'b0011);
+    if (direct_taken)
+      hwdata = direct_data;
+    else if (hready)
+      hwdata = 32'hDEAD_BEEF;
+    hready       = hreadyout && !other_wait;
+    hsel         = select;
+    htrans       = trans;
+    hwrite       = write;
+    haddr        = address;
+    hsize        = size;
+    hburst       = burst;
+    hprot        = protection;
+    direct_taken = hready && select && trans[1] && fabric_rst_n;
+    direct_data  = data;
+  endtask
+
+  function automatic string data_phase_text();
+    if (data_phase.write)
+      return $sformatf("a write to %h of size %0d", data_phase.address, data_phase.size);
+    return $sformatf("a read of %h of size %0d", data_phase.address, data_phase.size);
+  endfunction
+
+  // OKAY, or ERROR where queued
+  task automatic check_response();
+    if (!data_busy) begin
+      if (hresp !== 1'b0 || hreadyout !== 1'b1)
+        report($sformatf("hreadyout %b hresp %b with no transfer in its data phase", hreadyout, hresp));
+    end else if (!data_phase.error) begin
+      if (hresp !== 1'b0)
+        report($sformatf("hresp is not OKAY in the data phase of %s", data_phase_text()));
+    end else if (data_cycles == 0) begin
+      if (hresp !== 1'b1 || hreadyout !== 1'b0)
+        report($sformatf("hreadyout %b hresp %b in the first ERROR cycle of %s", hreadyout, hresp,
+                         data_phase_text()));
+    end else begin
+      if (hresp !== 1'b1 || hreadyout !== 1'b1)
+        report($sformatf("hreadyout %b hresp %b in the second ERROR cycle of %s", hreadyout, hresp,
+                         data_phase_text()));
+      if (!data_phase.write && hrdata !== 32'd0)
+        report($sformatf("hrdata %h in the second ERROR cycle of a read of %h", hrdata,
+                         data_phase.address));
+    end
+  endtask
+
+  task automatic engine_cycle();
     bit released;
 
     released = 1'b0;
@@ -128,18 +223,19 @@
       data_busy    = 1'b0;
       accepted     = 1'b0;
     end else begin
-      if (checking && hresp !== 1'b0)
-        report("hresp is not OKAY");
-
       // Address taken at the last posedge moves to the data phase
       if (accepted) begin
         data_phase   = address_phase;
         data_busy    = 1'b1;
         address_busy = 1'b0;
         accepted     = 1'b0;
+        data_cycles  = 0;
       end
       hwdata = (data_busy && data_phase.write) ? data_phase.data : 32'hDEAD_BEEF;
 
+      if (checking)
+        check_response();
+
       // Next address phase
       if (!address_busy && requests.size() > 0) begin
         address_phase = requests.pop_front();
@@ -155,7 +251,7 @@
       hready = hreadyout;
       if (hreadyout) begin
         if (data_busy) begin
-          if (!data_phase.write)
+          if (!data_phase.write && !(data_phase.error && data_cycles > 0))
             read_data[data_phase.id] = hrdata;
           completed++;
           data_busy = 1'b0;
@@ -167,9 +263,16 @@
         if (address_busy && first_address < 0)
           first_address = since_release;
       end else begin
+        if (data_busy && !data_phase.write)
+          read_data[data_phase.id] = hrdata;
         wait_cycles++;
       end
+      data_cycles++;
     end
-  end
+  endtask
+
+  always @(negedge clock)
+    if (!direct)
+      engine_cycle();
 
 endmodule
--- a/tb/gemv_tile_tb.sv
+++ b/tb/gemv_tile_tb.sv
@@ -18,9 +18,22 @@
   localparam logic [11:0] STATUS_ADDRESS    = 12'h010;
   localparam logic [11:0] ERROR_ADDRESS     = 12'h014;
   localparam logic [11:0] BIST_FAIL_ADDRESS = 12'h018;
+  localparam logic [11:0] REVISION_ADDRESS  = 12'h01C;
 
-  localparam logic [31:0] ID_VALUE     = 32'h4745_4D56;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1047_E0F1;
+  localparam logic [31:0] ID_VALUE       = 32'h4745_4D56;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0002;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h2047_E0F1;
+
+  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
+  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
+  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
+  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
+
+  localparam logic [2:0] SIZE_BYTE     = 3'b000;
+  localparam logic [2:0] SIZE_HALFWORD = 3'b001;
+  localparam logic [2:0] SIZE_WORD     = 3'b010;
+
+  localparam logic [2:0] BURST_INCR = 3'b001;
 
   localparam logic [2:0] START_GEMV   = 3'b001;
   localparam logic [2:0] START_BIST   = 3'b010;
@@ -47,6 +60,14 @@
   // 64 cycles after the engines stop.
   localparam int BIST_CYCLES = 10 * 256 + 64;
 
+  // Beat 0 of a vector follows a START_BIST write by 0 to LAST_SPACING core
+  // cycles. On the mended tile a sweep of 0 to 23 at four phases refused
+  // every start with beat 0 up to 5 cycles behind the write and ran BIST from
+  // 6 on, and the tile before the mend lost beats next to that boundary.
+  // Eleven leaves six cycles to spare, and each spacing above the boundary
+  // costs two BIST runs.
+  localparam int LAST_SPACING = 11;
+
   localparam logic [3:0] IDCODE       = 4'b0001;
   localparam logic [3:0] BIST_CONTROL = 4'b1000;
   localparam logic [3:0] BIST_STATUS  = 4'b1001;
@@ -484,6 +505,103 @@
     status = out[31:0];
   endtask
 
+  // Read of an unmapped word
+  task automatic expect_unmapped(logic [11:0] address, string where);
+    logic [31:0] data;
+    u_ahb.read_unsupported(address, data);
+    if (data !== 32'd0)
+      report($sformatf("hrdata %h in the ERROR response to a read of unmapped %h %s", data, address, where));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Direct AHB-Lite cycles
+  // --------------------------------------------------------------------------
+
+  // Values expected on read-back
+  logic [31:0] expected_rounds  = 32'h001;
+  logic [31:0] expected_latency = 32'h010;
+  logic [31:0] expected_status  = 32'd0;
+  logic [31:0] expected_error   = 32'd0;
+
+  function automatic logic [31:0] word_value(logic [11:0] address);
+    case (address[11:2])
+      ID_ADDRESS[11:2]:        return ID_VALUE;
+      ROUNDS_ADDRESS[11:2]:    return expected_rounds;
+      LATENCY_ADDRESS[11:2]:   return expected_latency;
+      STATUS_ADDRESS[11:2]:    return expected_status;
+      ERROR_ADDRESS[11:2]:     return expected_error;
+      REVISION_ADDRESS[11:2]:  return REVISION_VALUE;
+      default:                 return 32'd0;
+    endcase
+  endfunction
+
+  // One fabric cycle, outputs checked before the address phase is presented.
+  // ANY skips a check, because the build turns an x constant into a random
+  // value.
+  localparam int ANY = -1;
+
+  task automatic bus_cycle(string where, int ready, int response, logic [1:0] trans,
+                           bit write = 1'b0, logic [11:0] address = 12'h000,
+                           logic [2:0] size = SIZE_WORD, logic [31:0] data = 32'd0,
+                           bit select = 1'b1, bit other_wait = 1'b0, logic [2:0] burst = 3'd0,
+                           logic [3:0] protection = 4'b0011);
+    @(negedge fabric_clk);
+    if ((ready != ANY && hreadyout !== 1'(ready)) || (response != ANY && hresp !== 1'(response)))
+      report($sformatf("%s: hreadyout %b hresp %b, expected %s %s", where, hreadyout, hresp,
+                       ready == ANY ? "-" : $sformatf("%0d", ready),
+                       response == ANY ? "-" : $sformatf("%0d", response)));
+    u_ahb.present(trans, write, address, size, data, select, other_wait, burst, protection);
+  endtask
+
+  task automatic expect_read_data(string where, logic [31:0] expected);
+    if (hrdata !== expected)
+      report($sformatf("%s: hrdata %h, expected %h", where, hrdata, expected));
+  endtask
+
+  // ROUNDS, LATENCY and STATUS read back. STATUS.command_pending is masked
+  // only right after a supported COMMAND write.
+  task automatic expect_unchanged(string where, bit command_sent = 1'b0);
+    logic [31:0] mask;
+    mask = command_sent ? ~32'(COMMAND_PENDING) : '1;
+    bus_cycle({"reading back ", where}, 1'b1, 1'b0, HTRANS_NONSEQ, 1'b0, ROUNDS_ADDRESS);
+    bus_cycle({"reading back ", where}, 1'b1, 1'b0, HTRANS_NONSEQ, 1'b0, LATENCY_ADDRESS);
+    expect_read_data({"ROUNDS ", where}, expected_rounds);
+    bus_cycle({"reading back ", where}, 1'b1, 1'b0, HTRANS_NONSEQ, 1'b0, STATUS_ADDRESS);
+    expect_read_data({"LATENCY ", where}, expected_latency);
+    bus_cycle({"reading back ", where}, 1'b1, 1'b0, HTRANS_IDLE);
+    if ((hrdata & mask) !== expected_status)
+      report($sformatf("STATUS %s: hrdata %h, expected %h", where, hrdata, expected_status));
+  endtask
+
+  // Unsupported transfer between IDLE cycles
+  task automatic expect_unsupported(bit write, logic [11:0] address, logic [2:0] size,
+                                    logic [31:0] data = 32'hFFFF_FFFF,
+                                    logic [1:0] trans = HTRANS_NONSEQ);
+    string what;
+    if (write)
+      what = $sformatf("write to %h of size %0d", address, size);
+    else
+      what = $sformatf("read of %h of size %0d", address, size);
+    bus_cycle({what, ", address phase"}, 1'b1, 1'b0, trans, write, address, size, data);
+    bus_cycle({what, ", first ERROR cycle"}, 1'b0, 1'b1, HTRANS_IDLE);
+    if (!write)
+      expect_read_data({what, ", first ERROR cycle"}, word_value(address));
+    bus_cycle({what, ", second ERROR cycle"}, 1'b1, 1'b1, HTRANS_IDLE);
+    if (!write)
+      expect_read_data({what, ", second ERROR cycle"}, 32'd0);
+    expect_unchanged({"after a ", what});
+  endtask
+
+  // Queued and direct modes
+  task automatic direct_begin();
+    u_ahb.direct_begin();
+  endtask
+
+  task automatic direct_end();
+    bus_cycle("end of direct cycles", 1'b1, 1'b0, HTRANS_IDLE);
+    u_ahb.direct_end();
+  endtask
+
   // BIST through AHB-Lite, with act_ready watched while it runs
   task automatic run_bist_ahb(logic [18:0] expected_fail);
     logic [31:0] data;
@@ -523,6 +641,25 @@
     clear_errors();
   endtask
 
+  // Phase of core_clk, as a fraction of its period after its last rising edge
+  realtime core_edge_time = 0.0;
+
+  always @(posedge core_clk)
+    core_edge_time = $realtime;
+
+  function automatic real core_phase(realtime at);
+    real offset;
+    offset = (at - core_edge_time) / core_period;
+    return offset - $floor(offset);
+  endfunction
+
+  function automatic bit in_window(real value, real start);
+    real offset;
+    offset = value - start;
+    offset = offset - $floor(offset);
+    return offset < 0.125;
+  endfunction
+
   // Reset values of the registers
   task automatic expect_reset_values(string where);
     expect_register(ID_ADDRESS, ID_VALUE, {"ID ", where});
@@ -849,7 +986,8 @@
       core_cycles(120);
       expect_status(BIST_BUSY, 7'h00, "after a core reset with tck stopped");
     end
-    expect_errors(COMMAND_ABORTED, "after a core reset with tck stopped");
+    // The core reset clears the TAP's sender, so the request is dropped unflagged
+    expect_errors(8'h00, "after a core reset with tck stopped");
     repeat (8)
       u_jtag.go_idle();
     repeat (3) begin
@@ -858,8 +996,113 @@
     end
     tap_bist_status(status);
     if (status[21:0] !== 22'd0)
-      report($sformatf("BIST_STATUS reads %h after the aborted request", status));
-    expect_errors(COMMAND_ABORTED, "after tck restarts");
+      report($sformatf("BIST_STATUS reads %h after the dropped request", status));
+    expect_errors(8'h00, "after tck restarts");
+  endtask
+
+  // Cycles of act_ready low while watched
+  bit ready_watch     = 1'b0;
+  int ready_low_count = 0;
+
+  always @(negedge core_clk)
+    if (ready_watch && act_ready !== 1'b1)
+      ready_low_count++;
+
+  // TAP START_BIST sent while the core is in reset, with trst_n high
+  // throughout. The sender is cleared by the core reset, so nothing reaches
+  // the core once it leaves reset.
+  task automatic run_tap_core_reset();
+    logic [63:0] out;
+    logic [31:0] status;
+
+    wait_status(BUSY | RESULTS_PENDING | BIST_BUSY | COMMAND_PENDING, 7'h00, 20000, "idle tile");
+    tap_ir(BIST_CONTROL);
+
+    // Update-DR with 1 while the core is in reset, then Test-Logic-Reset
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    core_cycles(8);
+    tap_dr(64'd1, 1, out);
+    u_jtag.reset_tms();
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    core_cycles(3);
+
+    // act_ready watched while tck runs again and after it stops
+    ready_low_count = 0;
+    ready_watch     = 1'b1;
+    repeat (6)
+      u_jtag.go_idle();
+    core_cycles(200);
+    ready_watch = 1'b0;
+    if (ready_low_count != 0)
+      report($sformatf("act_ready low for %0d cycles after a TAP start sent in core reset",
+                       ready_low_count));
+    expect_status(7'h7F, 7'h00, "after a TAP start sent in core reset");
+    tap_bist_status(status);
+    if (status !== 32'd0)
+      report($sformatf("BIST_STATUS reads %h after a TAP start sent in core reset", status));
+    expect_errors(8'h00, "after a TAP start sent in core reset");
+
+    // The sender works again: a TAP start against a partly loaded vector is
+    // refused
+    u_source.send(17, NORMAL_DATA, 0, 9);
+    wait_source();
+    tap_start_bist();
+    core_cycles(100);
+    tap_bist_status(status);
+    if (status !== 32'h0020_0000)
+      report($sformatf("BIST_STATUS reads %h after a TAP start with a partial vector", status));
+    expect_errors(BIST_REFUSED, "after a TAP start with a partial vector");
+    core_reset(3);
+    expect_status(7'h7F, 7'h00, "after the core reset that ends the step");
+    expect_errors(8'h00, "after the core reset that ends the step");
+
+    // TAP start on the second tck edge after a core reset
+    //
+    // The TAP waits in Exit1-DR with 1 shifted in while the core resets, so
+    // the start is sampled on the second tck edge after the release, where
+    // the sender's synchronizer still holds it clear. Run-Test/Idle follows,
+    // not Test-Logic-Reset, so a start taken one edge early would go out
+    // once the quiet count ends.
+    wait_status(BUSY | RESULTS_PENDING | BIST_BUSY | COMMAND_PENDING, 7'h00, 20000, "idle tile");
+    tap_ir(BIST_CONTROL);
+    u_jtag.enter_shift(1'b0);
+    u_jtag.clock_bit(1'b1, 1'b1, out[0]);
+    core_reset(6);
+    core_cycles(10);
+
+    // act_ready watched from the Update-DR edge
+    ready_low_count = 0;
+    ready_watch     = 1'b1;
+    u_jtag.clock_tms(1'b1);
+    u_jtag.clock_tms(1'b0);
+    repeat (12)
+      u_jtag.go_idle();
+    core_cycles(300);
+    ready_watch = 1'b0;
+    if (ready_low_count != 0)
+      report($sformatf("act_ready low for %0d cycles after a TAP start on the second tck edge after reset",
+                       ready_low_count));
+    expect_status(7'h7F, 7'h00, "after a TAP start on the second tck edge after reset");
+    tap_bist_status(status);
+    if (status !== 32'd0)
+      report($sformatf("BIST_STATUS reads %h after a TAP start on the second tck edge after reset",
+                       status));
+    expect_errors(8'h00, "after a TAP start on the second tck edge after reset");
+
+    // The sender still takes a start, refused against a partly loaded vector
+    u_source.send(17, NORMAL_DATA, 0, 9);
+    wait_source();
+    tap_start_bist();
+    core_cycles(100);
+    tap_bist_status(status);
+    if (status !== 32'h0020_0000)
+      report($sformatf("BIST_STATUS reads %h after a TAP start with a partial vector", status));
+    expect_errors(BIST_REFUSED, "after a TAP start with a partial vector");
+    core_reset(3);
+    expect_status(7'h7F, 7'h00, "after the core reset that ends the step");
+    expect_errors(8'h00, "after the core reset that ends the step");
   endtask
 
   // TAP instructions and a passing BIST through the TAP
@@ -1004,6 +1247,92 @@
     expect_errors(8'h00, "after a vector that follows BIST");
   endtask
 
+  // START_BIST from AHB-Lite, then a whole vector whose beat 0 is offered
+  // after spacing core_clk rising edges from the edge that completes the
+  // write. That edge lies at the given phase of core_clk. Either the start is
+  // refused and the vector loads whole, or BIST runs and passes and beat 0 is
+  // taken only after the run.
+  task automatic bist_against_vector(int spacing, real phase, int seed, output bit ran);
+    logic [31:0] error_value;
+    logic [31:0] fail_value;
+    logic [6:0]  status;
+    longint      written;
+    int          beats;
+    int          waited;
+    string       where;
+
+    where = $sformatf("with beat 0 %0d cycles after START_BIST at phase %0.2f", spacing, phase);
+    beats = u_source.accepted;
+    direct_begin();
+    waited = 0;
+    while (!in_window(core_phase($realtime + 2.5 * fabric_period), phase) && waited < 64) begin
+      bus_cycle("waiting for the phase", 1'b1, 1'b0, HTRANS_IDLE);
+      waited++;
+    end
+    bus_cycle({"START_BIST ", where}, 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, COMMAND_ADDRESS, SIZE_WORD,
+              32'(START_BIST));
+    bus_cycle({"START_BIST data ", where}, 1'b1, 1'b0, HTRANS_IDLE);
+    @(posedge fabric_clk);
+    written = cycle;
+    repeat (spacing)
+      @(posedge core_clk);
+    send_vector(seed);
+    direct_end();
+
+    // Beat 0 may wait for the whole run
+    wait_source(BIST_CYCLES + 600);
+    wait_status(VECTOR_READY, VECTOR_READY, 400, {"vector_ready ", where});
+    if (u_source.accepted - beats != 256)
+      report($sformatf("%0d beats taken %s", u_source.accepted - beats, where));
+    core_cycles(16);
+    read_register(ERROR_ADDRESS, error_value);
+    read_register(BIST_FAIL_ADDRESS, fail_value);
+    read_status(status);
+    ran = status[4];
+    if (error_value == 32'(BIST_REFUSED) && (status & 7'h3F) == VECTOR_READY) begin
+      $display("%s: refused %s", test_name, where);
+    end else if (error_value == 32'd0 && (status & 7'h3F) == (VECTOR_READY | BIST_DONE)
+                 && fail_value == 32'd0) begin
+      $display("%s: ran %s, beat 0 taken %0d cycles after the write", test_name, where,
+               u_source.job_first_cycle - written);
+      if (u_source.job_first_cycle - written < BIST_CYCLES)
+        report($sformatf("beat 0 taken %0d cycles after a BIST start that ran %s",
+                         u_source.job_first_cycle - written, where));
+    end else begin
+      report($sformatf("ERROR %h, STATUS %h, BIST_FAIL %h %s", error_value, status, fail_value, where));
+    end
+
+    // Idle again for the next spacing
+    core_reset(3);
+    core_cycles(8);
+  endtask
+
+  // Spacings of beat 0 behind a START_BIST write
+  task automatic run_bist_first_beats();
+    int refused;
+    int ran_count;
+    bit ran;
+
+    wait_status(BUSY | RESULTS_PENDING | BIST_BUSY | COMMAND_PENDING, 7'h00, 20000, "idle tile");
+    core_reset(3);
+    core_cycles(8);
+
+    refused   = 0;
+    ran_count = 0;
+    for (int spacing = 0; spacing <= LAST_SPACING; spacing++)
+      for (int phase = 0; phase < 2; phase++) begin
+        bist_against_vector(spacing, 0.5 * phase, 16, ran);
+        if (ran)
+          ran_count++;
+        else
+          refused++;
+      end
+    $display("%s: %0d starts refused, %0d run", test_name, refused, ran_count);
+    if (refused == 0 || ran_count == 0)
+      report($sformatf("%0d starts refused and %0d run, so the sweep misses the judging cycle",
+                       refused, ran_count));
+  endtask
+
   // Flushed inputs and sums, cancellation, rounding carries, overflow,
   // special weights and infinite activations. The runs tap_reset and
   // bist_tap carry the vectors with infinities and NaNs in random places.
@@ -1102,29 +1431,340 @@
     wait_results();
     expect_errors(8'h00, "after CLEAR_ERRORS with START_GEMV");
 
-    // Register map
-    expect_register(12'h01C, 32'd0, "unmapped 0x01C");
-    expect_register(12'hFFC, 32'd0, "unmapped 0xFFC");
-    u_ahb.write(12'h01C, 32'hFFFF_FFFF);
-    expect_register(12'h01C, 32'd0, "unmapped 0x01C after a write");
-    u_ahb.write(ID_ADDRESS, 32'h0);
+    // Register map and unsupported transfers
+    expect_register(REVISION_ADDRESS, REVISION_VALUE, "REVISION");
+    expect_unmapped(12'hFFC, "after the GEMVs");
+    u_ahb.write_unsupported(REVISION_ADDRESS, 32'hFFFF_FFFF);
+    expect_register(REVISION_ADDRESS, REVISION_VALUE, "REVISION after a write");
+    u_ahb.write_unsupported(ID_ADDRESS, 32'h0);
     expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
     u_ahb.write(ROUNDS_ADDRESS, 32'hFFFF_FFFF);
     expect_register(ROUNDS_ADDRESS, 32'h3FF, "ROUNDS after writing ones");
     u_ahb.write(LATENCY_ADDRESS, 32'hFFFF_FFFF);
     expect_register(LATENCY_ADDRESS, 32'h03F, "LATENCY after writing ones");
-    u_ahb.write(12'h00A, 32'h0000_0155, 3'd0);
-    expect_register(ROUNDS_ADDRESS, 32'h155, "ROUNDS after a byte write");
+    u_ahb.write_unsupported(12'h00A, 32'h0000_0155, SIZE_BYTE);
+    expect_register(ROUNDS_ADDRESS, 32'h3FF, "ROUNDS after a byte write");
     read_register(BIST_FAIL_ADDRESS, data);
     if (data !== 32'd0)
       report($sformatf("BIST_FAIL reads %h", data));
   endtask
 
+  // Unsupported AHB-Lite transfers, cycle by cycle
+  int shortest_fabric_reset = 2;
+
+  task automatic run_ahb_errors();
+    logic [11:0] read_only [5];
+    logic [11:0] unmapped [12];
+    logic [11:0] map [8];
+    string       access_name [4];
+    longint      commands;
+    int          held;
+    int          first;
+    int          last;
+    string       where;
+
+    read_only = '{ID_ADDRESS, STATUS_ADDRESS, ERROR_ADDRESS, BIST_FAIL_ADDRESS, REVISION_ADDRESS};
+    unmapped  = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
+                  12'h800, 12'h554, 12'hAA8, 12'hFFC};
+    map       = '{ID_ADDRESS, COMMAND_ADDRESS, ROUNDS_ADDRESS, LATENCY_ADDRESS, STATUS_ADDRESS,
+                  ERROR_ADDRESS, BIST_FAIL_ADDRESS, REVISION_ADDRESS};
+    access_name = '{"unsupported read", "unsupported write", "ROUNDS read", "LATENCY write"};
+
+    // A start refused with no vector, then a vector waiting and a valid
+    // configuration. A command that leaks from an erroring COMMAND write then
+    // clears the error, starts a GEMV or has its BIST refused.
+    wait_status(BUSY | RESULTS_PENDING | BIST_BUSY | COMMAND_PENDING, 7'h00, 20000, "idle tile");
+    clear_errors();
+    command(START_GEMV);
+    expect_errors(START_REFUSED, "after a start with no vector");
+    load_vector(30);
+    expected_rounds  = 32'h003;
+    expected_latency = 32'h021;
+    expected_error   = 32'(START_REFUSED);
+    u_ahb.write(ROUNDS_ADDRESS, expected_rounds);
+    u_ahb.write(LATENCY_ADDRESS, expected_latency);
+    core_cycles(16);
+    read_register(STATUS_ADDRESS, expected_status);
+    if (expected_status !== 32'(VECTOR_READY))
+      report($sformatf("STATUS reads %h with a vector waiting", expected_status));
+    commands = u_dram.accepted_total;
+
+    // Every unsupported kind alone
+    direct_begin();
+    for (int size = 0; size < 8; size++) begin
+      if (size == SIZE_WORD)
+        continue;
+      expect_unsupported(1'b1, ROUNDS_ADDRESS, 3'(size), 32'h155);
+      expect_unsupported(1'b1, LATENCY_ADDRESS, 3'(size), 32'h02A);
+      expect_unsupported(1'b1, COMMAND_ADDRESS, 3'(size), 32'(CLEAR_ERRORS | START_GEMV | START_BIST));
+      expect_unsupported(1'b0, ID_ADDRESS, 3'(size));
+      expect_unsupported(1'b0, ROUNDS_ADDRESS, 3'(size));
+      expect_unsupported(1'b0, REVISION_ADDRESS, 3'(size));
+    end
+    expect_unsupported(1'b1, COMMAND_ADDRESS, SIZE_BYTE, 32'(START_GEMV));
+    expect_unsupported(1'b1, COMMAND_ADDRESS, SIZE_BYTE, 32'(START_BIST));
+    expect_unsupported(1'b1, COMMAND_ADDRESS, SIZE_BYTE, 32'(CLEAR_ERRORS));
+    for (int offset = 1; offset < 4; offset++) begin
+      expect_unsupported(1'b1, ROUNDS_ADDRESS | 12'(offset), SIZE_WORD, 32'h155);
+      expect_unsupported(1'b1, LATENCY_ADDRESS | 12'(offset), SIZE_WORD, 32'h02A);
+      expect_unsupported(1'b1, COMMAND_ADDRESS | 12'(offset), SIZE_WORD,
+                         32'(CLEAR_ERRORS | START_GEMV | START_BIST));
+      expect_unsupported(1'b1, ROUNDS_ADDRESS | 12'(offset), SIZE_BYTE, 32'h155);
+      expect_unsupported(1'b0, ID_ADDRESS | 12'(offset), SIZE_WORD);
+      expect_unsupported(1'b0, ERROR_ADDRESS | 12'(offset), SIZE_WORD);
+      expect_unsupported(1'b0, REVISION_ADDRESS | 12'(offset), SIZE_WORD);
+    end
+    expect_unsupported(1'b1, ROUNDS_ADDRESS | 12'd2, SIZE_HALFWORD, 32'h155);
+    expect_unsupported(1'b0, LATENCY_ADDRESS | 12'd2, SIZE_HALFWORD);
+    foreach (unmapped[i]) begin
+      expect_unsupported(1'b0, unmapped[i], SIZE_WORD);
+      expect_unsupported(1'b1, unmapped[i], SIZE_WORD, 32'hFFFF_FFFF);
+    end
+    expect_unsupported(1'b1, 12'hFFF, SIZE_BYTE, 32'hFFFF_FFFF);
+    expect_unsupported(1'b0, 12'hFFE, SIZE_HALFWORD);
+    foreach (read_only[i]) begin
+      expect_unsupported(1'b1, read_only[i], SIZE_WORD, 32'hFFFF_FFFF);
+      expect_unsupported(1'b1, read_only[i], SIZE_WORD, 32'h0000_0000);
+    end
+    expect_unsupported(1'b1, REVISION_ADDRESS, SIZE_WORD, 32'hFFFF_FFFF, HTRANS_SEQ);
+    expect_unsupported(1'b0, 12'h020, SIZE_WORD, 32'd0, HTRANS_SEQ);
+
+    // Whole map as one burst
+    foreach (map[i]) begin
+      where = $sformatf("burst read of %h", map[i]);
+      bus_cycle(where, 1'b1, 1'b0, i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ, 1'b0, map[i],
+                .burst(BURST_INCR), .protection(4'b1111));
+      if (i > 0)
+        expect_read_data($sformatf("burst read of %h", map[i - 1]), word_value(map[i - 1]));
+    end
+    bus_cycle("end of the burst", 1'b1, 1'b0, HTRANS_IDLE);
+    expect_read_data("burst read of REVISION", REVISION_VALUE);
+
+    // IDLE, BUSY and unselected transfers
+    bus_cycle("before IDLE", 1'b1, 1'b0, HTRANS_IDLE, 1'b1, 12'hFFF, SIZE_BYTE, 32'hFFFF_FFFF);
+    bus_cycle("IDLE to FFF", 1'b1, 1'b0, HTRANS_BUSY, 1'b1, ID_ADDRESS, SIZE_BYTE, 32'hFFFF_FFFF);
+    bus_cycle("BUSY to ID", 1'b1, 1'b0, HTRANS_BUSY, 1'b0, 12'hFFC, SIZE_WORD);
+    bus_cycle("BUSY to FFC", 1'b1, 1'b0, HTRANS_IDLE, 1'b1, ROUNDS_ADDRESS | 12'd1, SIZE_BYTE, 32'h155);
+    bus_cycle("IDLE to 009", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, ROUNDS_ADDRESS | 12'd1, SIZE_BYTE,
+              32'h155, .select(1'b0));
+    bus_cycle("NONSEQ with hsel low", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, REVISION_ADDRESS, SIZE_WORD,
+              32'hFFFF_FFFF, .other_wait(1'b1));
+    bus_cycle("NONSEQ with hready low", 1'b1, 1'b0, HTRANS_IDLE);
+    expect_unchanged("after IDLE, BUSY and unselected transfers");
+    bus_cycle("COMMAND read", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b0, COMMAND_ADDRESS);
+    bus_cycle("COMMAND read", 1'b1, 1'b0, HTRANS_IDLE);
+    expect_read_data("COMMAND read", 32'd0);
+    direct_end();
+    expect_errors(START_REFUSED, "after unsupported COMMAND writes");
+    expect_status(7'h7F, VECTOR_READY, "after unsupported COMMAND writes");
+
+    // Read behind a held COMMAND write. The refused START_BIST shows that
+    // the held write was sent.
+    direct_begin();
+    bus_cycle("before the COMMAND writes", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, COMMAND_ADDRESS,
+              SIZE_WORD, 32'(CLEAR_ERRORS));
+    bus_cycle("CLEAR_ERRORS write", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, COMMAND_ADDRESS, SIZE_WORD,
+              32'(START_BIST));
+    held = 0;
+    forever begin
+      bus_cycle("START_BIST write held", ANY, 1'b0, HTRANS_NONSEQ, 1'b0, ROUNDS_ADDRESS | 12'd1);
+      if (hreadyout === 1'b1 || held == 200)
+        break;
+      held++;
+    end
+    if (held == 0)
+      report("COMMAND write behind another not held");
+    bus_cycle("read behind a held COMMAND write, first ERROR cycle", 1'b0, 1'b1, HTRANS_IDLE);
+    expect_read_data("read behind a held COMMAND write, first ERROR cycle", expected_rounds);
+    bus_cycle("read behind a held COMMAND write, second ERROR cycle", 1'b1, 1'b1, HTRANS_IDLE);
+    expect_read_data("read behind a held COMMAND write, second ERROR cycle", 32'd0);
+    expect_unchanged("after a read behind a held COMMAND write", 1'b1);
+    direct_end();
+    expected_error = 32'(BIST_REFUSED);
+    expect_errors(BIST_REFUSED, "after START_BIST held ahead of an unsupported read");
+
+    // Start behind a held COMMAND write
+    direct_begin();
+    bus_cycle("before the COMMAND writes", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, COMMAND_ADDRESS,
+              SIZE_WORD, 32'(CLEAR_ERRORS));
+    bus_cycle("CLEAR_ERRORS write", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, COMMAND_ADDRESS, SIZE_WORD,
+              32'(CLEAR_ERRORS));
+    held = 0;
+    forever begin
+      bus_cycle("CLEAR_ERRORS write held", ANY, 1'b0, HTRANS_NONSEQ, 1'b1, COMMAND_ADDRESS,
+                SIZE_BYTE, 32'(START_GEMV | START_BIST));
+      if (hreadyout === 1'b1 || held == 200)
+        break;
+      held++;
+    end
+    if (held == 0)
+      report("COMMAND write behind another not held");
+    bus_cycle("start behind a held COMMAND write, first ERROR cycle", 1'b0, 1'b1, HTRANS_IDLE);
+    bus_cycle("start behind a held COMMAND write, second ERROR cycle", 1'b1, 1'b1, HTRANS_IDLE);
+    expected_error = 32'd0;
+    direct_end();
+    expect_errors(8'h00, "after a start behind a held COMMAND write");
+    expect_status(7'h7F, VECTOR_READY, "after a start behind a held COMMAND write");
+
+    // Four errors back to back
+    direct_begin();
+    bus_cycle("first of four errors", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, LATENCY_ADDRESS,
+              SIZE_HALFWORD, 32'h02A);
+    bus_cycle("first of four errors, first cycle", 1'b0, 1'b1, HTRANS_NONSEQ, 1'b0, 12'h800);
+    bus_cycle("first of four errors, second cycle", 1'b1, 1'b1, HTRANS_NONSEQ, 1'b0, 12'h800);
+    bus_cycle("second of four errors, first cycle", 1'b0, 1'b1, HTRANS_IDLE);
+    expect_read_data("second of four errors, first cycle", 32'd0);
+    bus_cycle("second of four errors, second cycle", 1'b1, 1'b1, HTRANS_NONSEQ, 1'b1, ID_ADDRESS,
+              SIZE_WORD, 32'd0);
+    expect_read_data("second of four errors, second cycle", 32'd0);
+    bus_cycle("third of four errors, first cycle", 1'b0, 1'b1, HTRANS_IDLE);
+    bus_cycle("third of four errors, second cycle", 1'b1, 1'b1, HTRANS_SEQ, 1'b0,
+              REVISION_ADDRESS | 12'd2, SIZE_HALFWORD);
+    bus_cycle("fourth of four errors, first cycle", 1'b0, 1'b1, HTRANS_NONSEQ, 1'b1,
+              ROUNDS_ADDRESS, SIZE_WORD, 32'h0AB);
+    expect_read_data("fourth of four errors, first cycle", REVISION_VALUE);
+    bus_cycle("fourth of four errors, second cycle", 1'b1, 1'b1, HTRANS_IDLE);
+    expect_read_data("fourth of four errors, second cycle", 32'd0);
+    expect_unchanged("after four errors back to back");
+
+    // Supported transfers after errors
+    bus_cycle("error before a write", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b0, ERROR_ADDRESS | 12'd2);
+    bus_cycle("error before a write, first cycle", 1'b0, 1'b1, HTRANS_IDLE);
+    expect_read_data("error before a write, first cycle", expected_error);
+    bus_cycle("error before a write, second cycle", 1'b1, 1'b1, HTRANS_NONSEQ, 1'b1,
+              ROUNDS_ADDRESS, SIZE_WORD, 32'h0AB);
+    bus_cycle("write after an error", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b0, ROUNDS_ADDRESS);
+    expected_rounds = 32'h0AB;
+    bus_cycle("read after an error", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, 12'hFFC, SIZE_WORD,
+              32'hFFFF_FFFF);
+    expect_read_data("ROUNDS written after an error", expected_rounds);
+    bus_cycle("error before a read, first cycle", 1'b0, 1'b1, HTRANS_IDLE);
+    bus_cycle("error before a read, second cycle", 1'b1, 1'b1, HTRANS_NONSEQ, 1'b0,
+              LATENCY_ADDRESS);
+    bus_cycle("read after an error", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, ROUNDS_ADDRESS,
+              SIZE_BYTE, 32'h155);
+    expect_read_data("LATENCY read after an error", expected_latency);
+    bus_cycle("error before a command, first cycle", 1'b0, 1'b1, HTRANS_IDLE);
+    bus_cycle("error before a command, second cycle", 1'b1, 1'b1, HTRANS_NONSEQ, 1'b1,
+              COMMAND_ADDRESS, SIZE_WORD, 32'(START_BIST));
+    bus_cycle("command after an error", 1'b1, 1'b0, HTRANS_IDLE);
+    bus_cycle("after the command", 1'b1, 1'b0, HTRANS_IDLE);
+    direct_end();
+    expected_error = 32'(BIST_REFUSED);
+    expect_errors(BIST_REFUSED, "after START_BIST written in the second cycle of an ERROR response");
+    direct_begin();
+    expect_unchanged("after supported transfers behind errors");
+
+    // Cancelled in the second cycle
+    bus_cycle("error before IDLE", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, ROUNDS_ADDRESS, SIZE_BYTE,
+              32'h155);
+    bus_cycle("error before IDLE, first cycle", 1'b0, 1'b1, HTRANS_NONSEQ, 1'b1,
+              COMMAND_ADDRESS, SIZE_WORD, 32'(CLEAR_ERRORS | START_GEMV));
+    bus_cycle("error before IDLE, second cycle", 1'b1, 1'b1, HTRANS_IDLE);
+    bus_cycle("IDLE after an error", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b0, 12'hFFC);
+    bus_cycle("error before hsel low, first cycle", 1'b0, 1'b1, HTRANS_NONSEQ, 1'b1,
+              ROUNDS_ADDRESS, SIZE_WORD, 32'h3FF);
+    bus_cycle("error before hsel low, second cycle", 1'b1, 1'b1, HTRANS_NONSEQ, 1'b1,
+              ROUNDS_ADDRESS, SIZE_WORD, 32'h3FF, .select(1'b0));
+    bus_cycle("hsel low after an error", 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, LATENCY_ADDRESS | 12'd3,
+              SIZE_BYTE, 32'h3F);
+    bus_cycle("error before BUSY, first cycle", 1'b0, 1'b1, HTRANS_IDLE);
+    bus_cycle("error before BUSY, second cycle", 1'b1, 1'b1, HTRANS_BUSY, 1'b1, LATENCY_ADDRESS,
+              SIZE_WORD, 32'h3F);
+    bus_cycle("BUSY after an error", 1'b1, 1'b0, HTRANS_IDLE);
+    expect_unchanged("after transfers cancelled in the second cycle");
+    direct_end();
+    expect_errors(BIST_REFUSED, "after commands cancelled in the second cycle");
+
+    // Fabric reset during a response. The master keeps the unsupported
+    // transfer on the bus until the release. The interface asks for at
+    // least two cycles of reset; the run ahb_reset_pulse sweeps one as well.
+    direct_begin();
+    for (int phase = 0; phase < 3; phase++)
+      for (int width = shortest_fabric_reset; width < 4; width++)
+        for (int access = 0; access < 4; access++) begin
+          where = $sformatf("a fabric reset of %0d cycles from cycle %0d of an ERROR response",
+                            width, phase);
+          bus_cycle({"write before ", where}, 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, ROUNDS_ADDRESS,
+                    SIZE_WORD, 32'h0C3);
+          bus_cycle({"write before ", where}, 1'b1, 1'b0, HTRANS_NONSEQ, 1'b1, LATENCY_ADDRESS,
+                    SIZE_WORD, 32'h025);
+          bus_cycle({"error before ", where}, 1'b1, 1'b0, HTRANS_NONSEQ, access[0],
+                    ROUNDS_ADDRESS | 12'd1, SIZE_WORD, 32'h155);
+          if (phase == 0)
+            u_ahb.present_reset(1'b1);
+          for (int step = 1; step < phase + width; step++) begin
+            if (step > phase)
+              bus_cycle({"in ", where}, 1'b1, 1'b0, HTRANS_NONSEQ, access[0],
+                        ROUNDS_ADDRESS | 12'd1, SIZE_WORD, 32'h155);
+            else
+              bus_cycle({"before ", where}, step == 1 ? 1'b0 : 1'b1, 1'b1, HTRANS_NONSEQ,
+                        access[0], ROUNDS_ADDRESS | 12'd1, SIZE_WORD, 32'h155);
+            if (step == phase)
+              u_ahb.present_reset(1'b1);
+          end
+          expected_rounds  = 32'h001;
+          expected_latency = 32'h010;
+
+          // Release with the first access
+          where = $sformatf("%s in the first cycle after %s", access_name[access], where);
+          @(negedge fabric_clk);
+          if (hreadyout !== 1'b1 || hresp !== 1'b0)
+            report($sformatf("release of %s: hreadyout %b hresp %b, expected 1 0", where,
+                             hreadyout, hresp));
+          u_ahb.present_reset(1'b0);
+          case (access)
+            0: u_ahb.present(HTRANS_NONSEQ, 1'b0, ROUNDS_ADDRESS, SIZE_BYTE);
+            1: u_ahb.present(HTRANS_NONSEQ, 1'b1, LATENCY_ADDRESS | 12'd2, SIZE_WORD, 32'h2D);
+            2: u_ahb.present(HTRANS_NONSEQ, 1'b0, ROUNDS_ADDRESS);
+            default: u_ahb.present(HTRANS_NONSEQ, 1'b1, LATENCY_ADDRESS, SIZE_WORD, 32'h2D);
+          endcase
+          if (access < 2) begin
+            bus_cycle({where, ", first ERROR cycle"}, 1'b0, 1'b1, HTRANS_IDLE);
+            if (access == 0)
+              expect_read_data({where, ", first ERROR cycle"}, expected_rounds);
+            bus_cycle({where, ", second ERROR cycle"}, 1'b1, 1'b1, HTRANS_IDLE);
+          end else begin
+            bus_cycle(where, 1'b1, 1'b0, HTRANS_IDLE);
+            if (access == 2)
+              expect_read_data(where, expected_rounds);
+            else
+              expected_latency = 32'h02D;
+          end
+          expect_unchanged({"after ", where});
+        end
+    direct_end();
+
+    // Queued master behind errors
+    void'(u_ahb.queue_transfer(1'b1, ROUNDS_ADDRESS, 32'h0AB));
+    void'(u_ahb.queue_transfer(1'b1, ROUNDS_ADDRESS, 32'h155, SIZE_BYTE, 1'b1));
+    first = u_ahb.queue_transfer(1'b0, ROUNDS_ADDRESS, 32'd0);
+    void'(u_ahb.queue_transfer(1'b0, 12'hFFC, 32'd0, SIZE_WORD, 1'b1));
+    void'(u_ahb.queue_transfer(1'b1, REVISION_ADDRESS, 32'd0, SIZE_WORD, 1'b1));
+    void'(u_ahb.queue_transfer(1'b0, REVISION_ADDRESS | 12'd3, 32'd0, SIZE_BYTE, 1'b1));
+    last = u_ahb.queue_transfer(1'b0, REVISION_ADDRESS, 32'd0);
+    u_ahb.wait_for(last);
+    if (u_ahb.read_data[first - 1] !== 32'h0AB)
+      report($sformatf("ROUNDS reads %h behind a byte write", u_ahb.read_data[first - 1]));
+    if (u_ahb.read_data[last - 2] !== REVISION_VALUE)
+      report($sformatf("hrdata %h in the ERROR response to a byte read of REVISION",
+                       u_ahb.read_data[last - 2]));
+    if (u_ahb.read_data[last - 1] !== REVISION_VALUE)
+      report($sformatf("REVISION reads %h behind errors", u_ahb.read_data[last - 1]));
+
+    // No leaked command
+    expect_errors(BIST_REFUSED, "after the unsupported transfers");
+    expect_status(7'h7F, VECTOR_READY, "after the unsupported transfers");
+    if (u_dram.accepted_total != commands)
+      report($sformatf("%0d GEMV commands issued with no start", u_dram.accepted_total - commands));
+    clear_errors();
+  endtask
+
   // Every field of the AHB-Lite map and of the TAP, and BIST read through
   // both ports
   task automatic run_register_map();
-    logic [11:0] read_only [4];
-    logic [31:0] read_only_value [4];
+    logic [11:0] read_only [5];
+    logic [31:0] read_only_value [5];
     logic [11:0] unmapped [4];
     logic [63:0] out;
     logic [63:0] pattern;
@@ -1133,9 +1773,9 @@
     logic [31:0] data;
     int          length;
 
-    read_only       = '{ID_ADDRESS, STATUS_ADDRESS, ERROR_ADDRESS, BIST_FAIL_ADDRESS};
-    read_only_value = '{ID_VALUE, 32'd0, 32'd0, 32'd0};
-    unmapped        = '{12'h01C, 12'h408, 12'h80C, 12'hFFC};
+    read_only       = '{ID_ADDRESS, STATUS_ADDRESS, ERROR_ADDRESS, BIST_FAIL_ADDRESS, REVISION_ADDRESS};
+    read_only_value = '{ID_VALUE, 32'd0, 32'd0, 32'd0, REVISION_VALUE};
+    unmapped        = '{12'h020, 12'h408, 12'h80C, 12'hFFC};
 
     // Reset values
     expect_register(ID_ADDRESS, ID_VALUE, "ID at reset");
@@ -1145,8 +1785,9 @@
     expect_register(STATUS_ADDRESS, 32'd0, "STATUS at reset");
     expect_register(ERROR_ADDRESS, 32'd0, "ERROR at reset");
     expect_register(BIST_FAIL_ADDRESS, 32'd0, "BIST_FAIL at reset");
+    expect_register(REVISION_ADDRESS, REVISION_VALUE, "REVISION at reset");
     foreach (unmapped[i])
-      expect_register(unmapped[i], 32'd0, $sformatf("unmapped %h at reset", unmapped[i]));
+      expect_unmapped(unmapped[i], "at reset");
 
     // Writable fields, one bit set and one bit clear at a time
     for (int i = 0; i < 10; i++) begin
@@ -1164,18 +1805,18 @@
     end
     expect_register(ROUNDS_ADDRESS, 32'h1FF, "ROUNDS after the LATENCY writes");
 
-    // Read-only and unmapped words ignore writes, and so do COMMAND bits 31:3
+    // Unsupported writes, and COMMAND bits 31:3
     u_ahb.write(ROUNDS_ADDRESS, 32'h2AA);
     u_ahb.write(LATENCY_ADDRESS, 32'h015);
     foreach (read_only[i]) begin
-      u_ahb.write(read_only[i], 32'hFFFF_FFFF);
+      u_ahb.write_unsupported(read_only[i], 32'hFFFF_FFFF);
       expect_register(read_only[i], read_only_value[i], $sformatf("%h after writing ones", read_only[i]));
-      u_ahb.write(read_only[i], 32'h0000_0000);
+      u_ahb.write_unsupported(read_only[i], 32'h0000_0000);
       expect_register(read_only[i], read_only_value[i], $sformatf("%h after writing zeros", read_only[i]));
     end
     foreach (unmapped[i]) begin
-      u_ahb.write(unmapped[i], 32'hFFFF_FFFF);
-      expect_register(unmapped[i], 32'd0, $sformatf("unmapped %h after a write", unmapped[i]));
+      u_ahb.write_unsupported(unmapped[i], 32'hFFFF_FFFF);
+      expect_unmapped(unmapped[i], "after a write");
     end
     expect_register(ROUNDS_ADDRESS, 32'h2AA, "ROUNDS after writes to other words");
     expect_register(LATENCY_ADDRESS, 32'h015, "LATENCY after writes to other words");
@@ -1242,9 +1883,9 @@
       report($sformatf("BIST_STATUS reads %h after BIST with 256 x 64 faults", status));
 
     // Read-only fields hold their set bits against writes from either port
-    u_ahb.write(STATUS_ADDRESS, 32'd0);
-    u_ahb.write(ERROR_ADDRESS, 32'd0);
-    u_ahb.write(BIST_FAIL_ADDRESS, 32'd0);
+    u_ahb.write_unsupported(STATUS_ADDRESS, 32'd0);
+    u_ahb.write_unsupported(ERROR_ADDRESS, 32'd0);
+    u_ahb.write_unsupported(BIST_FAIL_ADDRESS, 32'd0);
     expect_register(STATUS_ADDRESS, 32'(BIST_DONE | BIST_FAILED), "STATUS after writing zeros");
     expect_register(ERROR_ADDRESS, 32'(BIST_REFUSED), "ERROR after writing zeros");
     expect_register(BIST_FAIL_ADDRESS, 32'h0_FFFF, "BIST_FAIL after writing zeros");
@@ -1292,6 +1933,7 @@
     expect_register(ROUNDS_ADDRESS, 32'h001, "ROUNDS after a fabric reset");
     expect_register(LATENCY_ADDRESS, 32'h010, "LATENCY after a fabric reset");
     expect_register(BIST_FAIL_ADDRESS, 32'h7_0000, "BIST_FAIL after a fabric reset");
+    expect_register(REVISION_ADDRESS, REVISION_VALUE, "REVISION after a fabric reset");
     expect_status(7'h7F, BIST_DONE | BIST_FAILED, "after a fabric reset");
 
     // A command written while the core is in reset stays pending
@@ -1325,6 +1967,42 @@
     expect_errors(8'h00, "after the register map");
   endtask
 
+  // Steps of a run
+  function automatic void split_steps(string text, ref string list [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        list.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  task automatic run_step(string name);
+    case (name)
+      "workload":      run_workload();
+      "refresh":       run_refresh();
+      "backpressure":  run_backpressure();
+      "core_reset":    run_core_reset();
+      "fabric_reset":  run_fabric_reset();
+      "tap_reset":     run_tap_reset();
+      "bist_tap":      run_bist_tap();
+      "bist_stuck64":  run_bist_stuck64();
+      "bist_stuck256": run_bist_stuck256();
+      "specials":      run_specials();
+      "errors":        run_errors();
+      "register_map":  run_register_map();
+      "ahb_errors":    run_ahb_errors();
+      "bist_first_beats": run_bist_first_beats();
+      "tap_core_reset": run_tap_core_reset();
+      "ahb_reset_pulse": begin
+        shortest_fabric_reset = 1;
+        run_ahb_errors();
+      end
+      default:         report($sformatf("no run named %s", name));
+    endcase
+  endtask
+
   // ==========================================================================
   // Sequence
   // ==========================================================================
@@ -1346,6 +2024,8 @@
   initial begin
     logic [31:0] data;
     int          total;
+    string       run_name;
+    string       steps [$];
 
     // Every domain starts in reset. The fabric leaves reset after the core,
     // so the core's side of the handshake first waits for it.
@@ -1361,21 +2041,15 @@
     expect_status(7'h7F, 7'h00, "after reset");
     expect_errors(8'h00, "after reset");
 
-    case (test_name)
-      "workload":      run_workload();
-      "refresh":       run_refresh();
-      "backpressure":  run_backpressure();
-      "core_reset":    run_core_reset();
-      "fabric_reset":  run_fabric_reset();
-      "tap_reset":     run_tap_reset();
-      "bist_tap":      run_bist_tap();
-      "bist_stuck64":  run_bist_stuck64();
-      "bist_stuck256": run_bist_stuck256();
-      "specials":      run_specials();
-      "errors":        run_errors();
-      "register_map":  run_register_map();
-      default:         report($sformatf("no run named %s", test_name));
-    endcase
+    // A run may chain steps separated by commas, because the bench holds at
+    // most twelve runs.
+    run_name = test_name;
+    split_steps(run_name, steps);
+    foreach (steps[i]) begin
+      test_name = steps[i];
+      run_step(test_name);
+    end
+    test_name = run_name;
 
     // Closing checks
     core_cycles(50);

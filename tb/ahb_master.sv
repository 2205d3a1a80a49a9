// ============================================================================
// ahb_master.sv
// AHB-Lite master with pipelined single transfers
// ============================================================================

module ahb_master (
  input  logic        clock,
  output logic        fabric_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    int          id;
  } transfer_t;

  transfer_t   requests [$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_busy  = 1'b0;
  bit          data_busy     = 1'b0;
  bit          accepted      = 1'b0;
  bit          checking      = 1'b0;
  int          next_id       = 0;
  int          completed     = 0;
  int          error_count   = 0;
  int          wait_cycles   = 0;
  int          longest_wait  = 0;
  int          reset_cycles  = 0;
  int          since_release = 0;
  int          first_address = -1;
  logic [31:0] read_data [int];

  initial begin
    fabric_rst_n  = 1'b0;
    hsel          = 1'b0;
    haddr         = '0;
    htrans        = IDLE;
    hwrite        = 1'b0;
    hsize         = 3'd2;
    hburst        = 3'd0;
    hprot         = 4'b0011;
    hwdata        = '0;
    hready        = 1'b1;
    address_phase = '{1'b0, 12'd0, 32'd0, 3'd2, 0};
    data_phase    = '{1'b0, 12'd0, 32'd0, 3'd2, 0};
  end

  task automatic report(string message);
    error_count++;
    if (error_count <= 10)
      $display("ERROR %0t ahb_master: %s", $time, message);
  endtask

  // Transfers
  function automatic int queue_transfer(bit write, logic [11:0] address, logic [31:0] data,
                                        logic [2:0] size = 3'd2);
    requests.push_back('{write, address, data, size, next_id});
    next_id++;
    return next_id;
  endfunction

  task automatic wait_for(int count);
    while (completed < count)
      @(negedge clock);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    wait_for(queue_transfer(1'b1, address, data, size));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    int count;
    count = queue_transfer(1'b0, address, 32'd0);
    wait_for(count);
    data = read_data[count - 1];
  endtask

  // Reset is released between edges. The first edge after it registers the
  // release, and a queued transfer takes the address phase at the next edge,
  // the earliest that a master leaving the same reset can reach.
  task automatic reset_pulse(int cycles);
    reset_cycles = cycles;
    while (reset_cycles > 0 || !fabric_rst_n)
      @(negedge clock);
  endtask

  always @(negedge clock) begin
    bit released;

    released = 1'b0;
    if (reset_cycles > 0) begin
      fabric_rst_n = 1'b0;
      reset_cycles--;
    end else if (!fabric_rst_n) begin
      fabric_rst_n  = 1'b1;
      checking      = 1'b1;
      released      = 1'b1;
      since_release = 0;
      first_address = -1;
    end else begin
      since_release++;
    end

    if (!fabric_rst_n || released) begin
      hsel         = 1'b0;
      htrans       = IDLE;
      hwrite       = 1'b0;
      hready       = 1'b1;
      address_busy = 1'b0;
      data_busy    = 1'b0;
      accepted     = 1'b0;
    end else begin
      if (checking && hresp !== 1'b0)
        report("hresp is not OKAY");

      // Address taken at the last posedge moves to the data phase
      if (accepted) begin
        data_phase   = address_phase;
        data_busy    = 1'b1;
        address_busy = 1'b0;
        accepted     = 1'b0;
      end
      hwdata = (data_busy && data_phase.write) ? data_phase.data : 32'hDEAD_BEEF;

      // Next address phase
      if (!address_busy && requests.size() > 0) begin
        address_phase = requests.pop_front();
        address_busy  = 1'b1;
      end
      hsel   = address_busy;
      htrans = address_busy ? NONSEQ : IDLE;
      haddr  = address_busy ? address_phase.address : 12'hFFC;
      hwrite = address_busy && address_phase.write;
      hsize  = address_busy ? address_phase.size : 3'd2;

      // Both phases move at the next posedge when the slave is ready
      hready = hreadyout;
      if (hreadyout) begin
        if (data_busy) begin
          if (!data_phase.write)
            read_data[data_phase.id] = hrdata;
          completed++;
          data_busy = 1'b0;
          if (wait_cycles > longest_wait)
            longest_wait = wait_cycles;
          wait_cycles = 0;
        end
        accepted = address_busy;
        if (address_busy && first_address < 0)
          first_address = since_release;
      end else begin
        wait_cycles++;
      end
    end
  end

endmodule

module mce_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  real drive_delay;    // after the rising edge, inside the 1.6 ns input budget
  real sample_delay;   // before the next rising edge
  int  wait_limit;
  int  errors;
  int  transfers;
  bit  abandon;        // set while the fabric is reset, so that a transfer in its data phase gives up
  realtime address_time;   // edge that took the address phase of the last transfer
  realtime end_time;       // edge that ended it
  bit          hold_next;      // drive the next address phase through this data phase
  bit          next_write;
  logic [11:0] next_address;
  bit          address_taken;  // this address phase went with the last data phase

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    drive_delay = 1.0;
    sample_delay = 3.0;
    wait_limit = 4000;
    errors = 0;
    transfers = 0;
    abandon = 1'b0;
    address_time = 0;
    end_time = 0;
    hold_next = 1'b0;
    next_write = 1'b0;
    next_address = '0;
    address_taken = 1'b0;
  end

  // TRANSFER SERVER
  // Callers queue one transfer at a time here, so that the transfer task has a single call site.
  bit          pending;
  bit          request_write;
  logic [11:0] request_address;
  logic [2:0]  request_size;
  logic [31:0] request_data;
  logic [31:0] reply_data;
  bit          reply_error;
  int          reply_waits;

  initial begin
    pending = 1'b0;
    forever begin
      wait (pending);
      transfer(request_write, request_address, request_size, request_data, reply_data, reply_error, reply_waits);
      pending = 1'b0;
    end
  end

  task automatic request(input bit write, input logic [11:0] address, input logic [2:0] size,
                         input logic [31:0] data, output logic [31:0] read_data, output bit error,
                         output int waits);
    wait (!pending);
    request_write = write;
    request_address = address;
    request_size = size;
    request_data = data;
    pending = 1'b1;
    wait (!pending);
    read_data = reply_data;
    error = reply_error;
    waits = reply_waits;
  endtask

  // PIPELINED PAIR
  // Two word transfers, the address phase of the second held on the bus through every wait
  // state of the first, as a pipelining AHB-Lite master does.
  task automatic request_pair(input bit first_write, input logic [11:0] first_address,
                              input logic [31:0] first_data, input bit second_write,
                              input logic [11:0] second_address, input logic [31:0] second_data,
                              output logic [31:0] first_read, output bit first_error,
                              output int first_waits, output logic [31:0] second_read,
                              output bit second_error, output int second_waits);
    wait (!pending);
    hold_next = 1'b1;
    next_write = second_write;
    next_address = second_address;
    request(first_write, first_address, 3'd2, first_data, first_read, first_error, first_waits);
    hold_next = 1'b0;
    address_taken = 1'b1;
    request(second_write, second_address, 3'd2, second_data, second_read, second_error, second_waits);
    address_taken = 1'b0;
  endtask

  // READ STREAM
  // Reads of one address with an address phase at every hclk edge, one entry a data phase. The
  // stream drives the bus itself, so the caller queues no transfer while it runs. A wait state
  // or an ERROR is a fault and ends the stream early.
  task automatic read_stream(input logic [11:0] address, input int count, output logic [31:0] values [$]);
    wait (!pending);
    values = {};
    @(posedge hclk);
    #(drive_delay);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b0;
    hsize = 3'd2;
    for (int i = 0; i < count; i++) begin
      @(posedge hclk);
      address_time = $realtime;
      #(drive_delay);
      if (i == count - 1) begin
        hsel = 1'b0;
        htrans = IDLE;
      end
      #(sample_delay - drive_delay);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("read %0d of a stream at 0x%03h: hreadyout %b, hresp %b", i, address, hreadyout, hresp));
        hsel = 1'b0;
        htrans = IDLE;
        @(posedge hclk);
        return;
      end
      values.push_back(hrdata);
      transfers++;
    end
    @(posedge hclk);
    end_time = $realtime;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns ahb: %s", $realtime, message);
  endtask

  // SINGLE TRANSFER
  // Waits are data-phase cycles with hreadyout low and hresp low. An ERROR must come as two
  // cycles, the first with hreadyout low. A fabric reset seen at any data-phase sample gives the
  // transfer up, even at one that finds hreadyout high, because a reset after the sample of an
  // ERROR's first cycle ends the response with the reset values of hreadyout and hresp.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read_data,
                          output bit error, output int waits);
    bit error_first_cycle;
    int cycles;

    waits = 0;
    error = 1'b0;
    read_data = '0;
    error_first_cycle = 1'b0;
    cycles = 0;

    if (!address_taken) begin
      @(posedge hclk);
      #(drive_delay);
      hsel = 1'b1;
      haddr = address;
      htrans = NONSEQ;
      hwrite = write;
      hsize = size;
      #(sample_delay - drive_delay);
      while (hreadyout !== 1'b1) begin
        cycles++;
        if (cycles > wait_limit) begin
          $display("BENCH FAIL %0.1f ns ahb: address phase never accepted at 0x%03h", $realtime, address);
          $finish;
        end
        @(posedge hclk);
        #(sample_delay);
      end
      @(posedge hclk);
    end

    address_time = $realtime;
    end_time = $realtime;
    #(drive_delay);
    if (hold_next) begin
      hsel = 1'b1;
      haddr = next_address;
      htrans = NONSEQ;
      hwrite = next_write;
      hsize = 3'd2;
    end else begin
      hsel = 1'b0;
      htrans = IDLE;
      haddr = 12'($urandom);
      hwrite = 1'b0;
    end
    hwdata = write ? data : 32'($urandom);
    #(sample_delay - drive_delay);
    cycles = 0;
    while (hreadyout !== 1'b1 || abandon) begin
      if (abandon) begin
        error = 1'b1;
        end_time = $realtime;
        return;
      end
      if (hresp === 1'b1) begin
        error_first_cycle = 1'b1;
      end else if (error_first_cycle) begin
        fail($sformatf("ERROR response to 0x%03h withdrawn", address));
      end else begin
        waits++;
      end
      cycles++;
      if (cycles > wait_limit) begin
        $display("BENCH FAIL %0.1f ns ahb: no response to 0x%03h after %0d cycles", $realtime, address, cycles);
        $finish;
      end
      @(posedge hclk);
      #(sample_delay);
    end
    error = (hresp === 1'b1);
    read_data = hrdata;
    if (hresp !== 1'b0 && hresp !== 1'b1) begin
      fail($sformatf("hresp unknown at 0x%03h", address));
    end
    if (error && !error_first_cycle) begin
      fail($sformatf("one-cycle ERROR response to 0x%03h", address));
    end
    if (!error && error_first_cycle) begin
      fail($sformatf("ERROR response to 0x%03h ended as OKAY", address));
    end
    if (!write && !error && $isunknown(hrdata)) begin
      fail($sformatf("read data unknown at 0x%03h", address));
    end
    transfers++;
    @(posedge hclk);
    end_time = $realtime;
  endtask

endmodule

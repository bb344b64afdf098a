// AHB-Lite master for single transfers, pipelined when requests are back to back
module gridder_tb_ahb_master
  import gridder_tb_pkg::*;
(
  input  logic        clk,
  input  logic        fabric_rst_n,
  output logic        hsel,
  output logic [13:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] NONSEQ = 2'b10;

  // transfer in the address phase and in the data phase
  bit address_valid;
  ahb_request_t address_request;
  bit data_valid;
  ahb_request_t data_request;
  int data_waits;
  int data_address_cycle;
  int idle_count;
  int since_reset;

  function automatic void finish_transfer(bit error, bit aborted, bit [31:0] rdata);
    ahb_response_t response;
    response.done = 1;
    response.error = error;
    response.aborted = aborted;
    response.rdata = rdata;
    response.waits = data_waits;
    response.address_cycle = data_address_cycle;
    response.end_cycle = cycle;
    ahb_responses[data_request.id] = response;
  endfunction

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = SIZE_WORD;
    hwdata = '0;
    address_valid = 0;
    data_valid = 0;
    idle_count = 0;
    since_reset = 1000;

    forever begin
      @(posedge clk);

      if (fabric_rst_n !== 1'b1) begin
        // a reset abandons whatever is on the bus
        if (data_valid) finish_transfer(0, 1, '0);
        if (address_valid) begin
          data_request = address_request;
          data_waits = 0;
          data_address_cycle = cycle;
          finish_transfer(0, 1, '0);
        end
        data_valid = 0;
        address_valid = 0;
        idle_count = 0;
        since_reset = 0;
      end else if (hready === 1'b1) begin
        // data phase ends, address phase moves on
        if (data_valid) begin
          if (!data_request.write && hresp === 1'b0 && $isunknown(hrdata)) fail("ahb_hrdata unknown in an OKAY read");
          finish_transfer(hresp === 1'b1, 0, hrdata);
        end
        data_valid = address_valid;
        if (address_valid) begin
          data_request = address_request;
          data_waits = 0;
          data_address_cycle = cycle;
        end
        address_valid = 0;
      end else if (data_valid) begin
        data_waits++;
      end

      if (fabric_rst_n === 1'b1 && since_reset < 1000) since_reset++;

      // next address phase once the bus has moved
      if (fabric_rst_n === 1'b1 && since_reset > ahb_idle_after_reset && !address_valid && ahb_requests.size() > 0) begin
        if (idle_count >= ahb_requests[0].idle_before) begin
          address_request = ahb_requests.pop_front();
          address_valid = 1;
          idle_count = 0;
        end else begin
          idle_count++;
        end
      end else if (!address_valid) begin
        idle_count++;
      end
      ahb_busy = address_valid || data_valid || ahb_requests.size() > 0;

      #(period_ns * 0.1);
      if (scramble) begin
        hsel = 1'($urandom);
        haddr = 14'($urandom);
        htrans = 2'($urandom);
        hwrite = 1'($urandom);
        hsize = 3'($urandom);
        hwdata = $urandom;
      end else begin
        if (address_valid && fabric_rst_n === 1'b1) begin
          hsel = 1;
          haddr = address_request.addr;
          htrans = NONSEQ;
          hwrite = address_request.write;
          hsize = address_request.size;
        end else begin
          // idle cycles carry random control, which the slave must ignore
          hsel = 1'($urandom);
          haddr = 14'($urandom);
          htrans = IDLE;
          hwrite = 1'($urandom);
          hsize = 3'($urandom);
        end
        if (data_valid && data_request.write) begin
          hwdata = data_request.wdata;
        end else begin
          hwdata = $urandom;
        end
      end
    end
  end

  // The reset acts at once on the bus, as AHB asks of a master while HRESETn is low.
  always @(negedge fabric_rst_n) begin
    if (!scramble) htrans = IDLE;
  end

endmodule

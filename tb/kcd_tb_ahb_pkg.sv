package kcd_tb_ahb_pkg;
  import kcd_model_pkg::*;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  typedef struct {
    int id;
    bit select;
    logic [1:0] trans;
    logic [11:0] address;
    bit write;
    logic [2:0] size;
    logic [31:0] wdata;
    int other_waits;
  } ahb_transfer_t;

  typedef struct {
    bit done;
    bit abandoned;
    bit error;
    logic [31:0] rdata;
    int waits;
    longint started;
    longint ended;
    logic [11:0] address;
    bit write;
    bit recent;
  } ahb_result_t;

  // AHB-Lite master with address and data phases overlapped, plus a second slave that adds wait states
  class kcd_ahb_master;
    kcd_model model;
    kcd_random random;
    ahb_transfer_t queue [$];
    ahb_result_t results [int];
    int next_id;
    bit address_valid;
    ahb_transfer_t address_phase;
    bit data_valid;
    ahb_transfer_t data_phase;
    int data_waits;
    bit error_cycle;
    int other_left;
    bit hsel;
    logic [11:0] haddr;
    logic [1:0] htrans;
    bit hwrite;
    logic [2:0] hsize;
    logic [31:0] hwdata;
    bit other_active;
    bit other_ready;
    bit verbose;
    longint core_end;

    function new(kcd_model model, kcd_random random);
      this.model = model;
      this.random = random;
      next_id = 1;
      verbose = 0;
      core_end = -100;
      reset();
      hsel = 0;
      haddr = 0;
      htrans = TRANS_IDLE;
      hwrite = 0;
      hsize = SIZE_WORD;
      hwdata = 0;
    endfunction

    function int submit(ahb_transfer_t transfer);
      ahb_result_t result;

      transfer.id = next_id++;
      result.done = 0;
      result.abandoned = 0;
      result.error = 0;
      result.rdata = 0;
      result.waits = 0;
      result.started = -1;
      result.ended = -1;
      result.address = transfer.address;
      result.recent = 0;
      result.write = transfer.write;
      results[transfer.id] = result;
      queue.push_back(transfer);
      return transfer.id;
    endfunction

    function void finish(int id, bit error, logic [31:0] rdata, longint cycle);
      if (verbose)
        $display("fabric cycle %0d: %s %h ended %s data %h after %0d wait states", cycle,
                 results[id].write ? "write" : "read", results[id].address, error ? "ERROR" : "OKAY", rdata, data_waits);
      if (results[id].address >= 12'h00c && results[id].address <= 12'h02c)
        core_end = cycle;
      results[id].done = 1;
      results[id].error = error;
      results[id].rdata = rdata;
      results[id].waits = data_waits;
      results[id].ended = cycle;
    endfunction

    function void abandon(int id);
      results[id].done = 1;
      results[id].abandoned = 1;
    endfunction

    // a fabric reset ends every transfer in flight
    function void reset();
      if (address_valid)
        abandon(address_phase.id);
      if (data_valid)
        abandon(data_phase.id);
      foreach (queue[position])
        abandon(queue[position].id);
      queue.delete();
      address_valid = 0;
      data_valid = 0;
      data_waits = 0;
      error_cycle = 0;
      other_left = 0;
      other_active = 0;
      other_ready = 1;
    endfunction

    function bit idle();
      return !address_valid && !data_valid && queue.size() == 0;
    endfunction

    // values seen just before a rising edge of clk_fab
    function void sample(bit hready, bit hreadyout, bit hresp, logic [31:0] hrdata, longint cycle);
      if (data_valid) begin
        if (!data_phase.select) begin
          if (hready) begin
            finish(data_phase.id, 0, 0, cycle);
            data_valid = 0;
          end
        end else if (data_phase.trans == TRANS_NONSEQ || data_phase.trans == TRANS_SEQ) begin
          if (hready) begin
            if (hresp && !error_cycle)
              model.error($sformatf("fabric cycle %0d: ERROR response to %h without its first cycle", cycle,
                                    data_phase.address));
            finish(data_phase.id, hresp, hrdata, cycle);
            data_valid = 0;
          end else begin
            if (error_cycle)
              model.error($sformatf("fabric cycle %0d: ERROR response to %h longer than two cycles", cycle,
                                    data_phase.address));
            else if (hresp)
              error_cycle = 1;
            else
              data_waits++;
            if (data_waits > 400) begin
              model.error($sformatf("fabric cycle %0d: transfer to %h holds HREADYOUT low", cycle, data_phase.address));
              finish(data_phase.id, 1, 0, cycle);
              data_valid = 0;
            end
          end
        end else begin
          if (!hreadyout || hresp)
            model.error($sformatf("fabric cycle %0d: %s transfer not answered with a zero-wait OKAY", cycle,
                                  data_phase.trans == TRANS_BUSY ? "BUSY" : "IDLE"));
          finish(data_phase.id, hresp, hrdata, cycle);
          data_valid = 0;
        end
      end else if (!hreadyout || hresp) begin
        model.error($sformatf("fabric cycle %0d: idle slave shows HREADYOUT %b HRESP %b", cycle, hreadyout, hresp));
      end

      if (address_valid && hready) begin
        data_phase = address_phase;
        data_valid = 1;
        data_waits = 0;
        error_cycle = 0;
        address_valid = 0;
        results[data_phase.id].started = cycle;
        results[data_phase.id].recent = cycle - core_end <= 5;
        if (!data_phase.select)
          other_left = data_phase.other_waits;
      end
    endfunction

    // values driven after a falling edge of clk_fab
    function void drive(bit enable);
      if (!address_valid && enable && queue.size() > 0) begin
        address_phase = queue.pop_front();
        address_valid = 1;
      end
      if (address_valid) begin
        hsel = address_phase.select;
        htrans = address_phase.trans;
        haddr = address_phase.address;
        hwrite = address_phase.write;
        hsize = address_phase.size;
      end else begin
        hsel = random.chance(30);
        htrans = TRANS_IDLE;
        haddr = 12'(random.word());
        hwrite = random.chance(50);
        hsize = 3'(random.below(8));
      end
      if (data_valid && data_phase.write)
        hwdata = data_phase.wdata;
      else
        hwdata = random.word();
      other_active = data_valid && !data_phase.select;
      other_ready = 1;
      if (other_active) begin
        other_ready = other_left == 0;
        if (other_left > 0)
          other_left--;
      end
    endfunction
  endclass

endpackage

module kcd_ahb_slave (
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // handshake with the core side
  output logic        request,
  output logic        request_write,
  output logic        request_counter,
  output logic [2:0]  request_number,
  output logic        request_clear,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_running,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h4B43_4430;

  typedef enum logic [1:0] {
    IDLE,
    ERROR,
    PEND,
    WAIT
  } state_t;

  state_t      state;
  logic        acknowledge_seen;
  logic        running_seen;
  logic        ready_seen;
  logic [31:0] scratch;
  logic        scratch_write;
  logic [9:0]  word;
  logic        select;
  logic        is_id;
  logic        is_status;
  logic        is_scratch;
  logic        is_clear;
  logic        is_counter;
  logic        core_access;
  logic        fault;
  logic [2:0]  number;
  logic [31:0] fabric_data;

  // these follow the core domain through a fabric reset, so the first transfer after it sees the true state
  kcd_sync u_acknowledge_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  kcd_sync u_running_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (running_seen)
  );

  kcd_sync u_ready_sync (
    .clk   (clk_fab),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_seen)
  );

  // address phase decode
  assign word = ahb_haddr[11:2];
  assign select = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11) && state == IDLE;
  assign is_id = word == 10'd0;
  assign is_status = word == 10'd1;
  assign is_scratch = word == 10'd2;
  assign is_clear = word == 10'd3;
  assign is_counter = word >= 10'd4 && word <= 10'd11;
  assign number = 3'(word - 10'd4);
  assign core_access = is_clear || is_counter;
  assign fault = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00
              || !(is_id || is_status || is_scratch || core_access)
              || (ahb_hwrite && !(is_scratch || is_clear));

  // response and handshake
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      request <= 1'b0;
      scratch_write <= 1'b0;
    end else begin
      scratch_write <= 1'b0;
      case (state)
        IDLE: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (select) begin
            if (fault || (core_access && !running_seen)) begin
              state <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (core_access) begin
              state <= PEND;
              ahb_hreadyout <= 1'b0;
            end else begin
              scratch_write <= ahb_hwrite && is_scratch;
            end
          end
        end
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        // the request rises only after the previous acknowledgment has fallen
        PEND: begin
          if (!running_seen) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_seen) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_seen) begin
            state <= IDLE;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end else if (!running_seen) begin
            state <= ERROR;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end
      endcase
    end
  end

  // scratch is written in the data phase
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= ahb_hwdata;
    end
  end

  // read data, with the scratch write of the previous transfer forwarded
  always_comb begin
    fabric_data = '0;
    if (is_id) begin
      fabric_data = ID_VALUE;
    end
    if (is_status) begin
      fabric_data = {31'd0, ready_seen};
    end
    if (is_scratch) begin
      fabric_data = scratch_write ? ahb_hwdata : scratch;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      ahb_hrdata <= '0;
    end else if (state == WAIT && acknowledge_seen) begin
      ahb_hrdata <= read_data;
    end else if (select && !ahb_hwrite) begin
      ahb_hrdata <= fabric_data;
    end
  end

  // held word, written only while the request is low
  always_ff @(posedge clk_fab) begin
    if (select && core_access) begin
      request_write <= ahb_hwrite;
      request_counter <= is_counter;
      request_number <= number;
    end
    if (state == PEND) begin
      request_clear <= ahb_hwdata[0];
    end
  end

endmodule

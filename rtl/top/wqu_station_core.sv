// Core side of the register ring node. It takes one access per handshake from
// the ring side, answers the ID register itself and sends every other mapped
// address over the cfg bus of the partition that owns it.
module wqu_station_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_ready,

  input  logic        access_req,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ack,
  output logic [1:0]  access_status,
  output logic [31:0] access_rdata,

  output logic [4:0]  cfg_req_valid,
  input  logic [4:0]  cfg_req_ready,
  output logic        cfg_req_write,
  output logic [11:0] cfg_req_addr,
  output logic [31:0] cfg_req_wdata,
  input  logic [4:0]  cfg_rsp_valid,
  input  logic [4:0]  cfg_rsp_error,
  input  logic [31:0] cfg_rsp_rdata [5]
);

  // The top is frozen at a0, so both revisions read 0xA0
  localparam logic [7:0]  REVISION = 8'hA0;
  localparam logic [31:0] IDENTITY = {24'h575100, REVISION};

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam int REFILL = 4;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REQUEST,
    RESPONSE,
    ACK
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        write;
  logic [15:0] addr;
  logic [4:0]  target;

  logic        queue_config;
  logic        cursor;
  logic        bank_counter;
  logic        refill_counter;
  logic        identity;
  logic [4:0]  decode_target;
  logic [11:0] decode_addr;
  logic        response;
  logic        response_error;
  logic [31:0] response_rdata;

  wqu_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_req),
    .q     (req_sync)
  );

  // The ring side holds these stable while its request is up.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      write <= access_write;
      addr <= access_addr;
      cfg_req_wdata <= access_wdata;
    end
  end

  // Address map
  assign queue_config = addr[15:11] == 5'd0;
  assign cursor = addr[15:10] == 6'b00_0010;
  assign bank_counter = (addr[15:6] == 10'h030) && !addr[3];
  assign refill_counter = (addr[15:2] == 14'h0310) && (addr[1:0] != 2'd3);
  assign identity = addr == 16'h0C80;

  always_comb begin
    decode_target = 5'd0;
    decode_addr = 12'd0;
    if (queue_config) begin
      decode_target[{1'b0, addr[3:2]}] = 1'b1;
      decode_addr = {2'd0, 1'b0, addr[10:4], addr[1:0]};
    end else if (cursor) begin
      decode_target[{1'b0, addr[2:1]}] = 1'b1;
      decode_addr = {2'd1, 2'b00, addr[9:3], addr[0]};
    end else if (bank_counter && !write) begin
      decode_target[{1'b0, addr[5:4]}] = 1'b1;
      decode_addr = {2'd2, 7'd0, addr[2:0]};
    end else if (refill_counter && !write) begin
      decode_target[REFILL] = 1'b1;
      decode_addr = {2'd2, 8'd0, addr[1:0]};
    end
  end

  // Partition response
  assign response = (cfg_rsp_valid & target) != 5'd0;
  assign response_error = (cfg_rsp_error & target) != 5'd0;

  always_comb begin
    response_rdata = 32'd0;
    for (int i = 0; i < 5; i++) begin
      response_rdata = response_rdata | ({32{target[i]}} & cfg_rsp_rdata[i]);
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_ack <= 1'b0;
      cfg_req_valid <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (init_ready && decode_target != 5'd0) begin
            cfg_req_valid <= decode_target;
            state <= REQUEST;
          end else begin
            access_ack <= 1'b1;
            state <= ACK;
          end
        end
        REQUEST: begin
          if ((cfg_req_valid & cfg_req_ready) != 5'd0) begin
            cfg_req_valid <= 5'd0;
            state <= RESPONSE;
          end
        end
        RESPONSE: begin
          if (response) begin
            access_ack <= 1'b1;
            state <= ACK;
          end
        end
        ACK: begin
          if (!req_sync) begin
            access_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Partition request fields and the answer, held while the acknowledge is up
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      target <= decode_target;
      cfg_req_write <= write;
      cfg_req_addr <= decode_addr;
      if (!init_ready) begin
        access_status <= STATUS_NOT_READY;
      end else if (identity && !write) begin
        access_status <= STATUS_OK;
      end else begin
        access_status <= STATUS_ERROR;
      end
      access_rdata <= (init_ready && identity && !write) ? IDENTITY : 32'd0;
    end
    if (state == RESPONSE && response) begin
      access_status <= response_error ? STATUS_ERROR : STATUS_OK;
      access_rdata <= (response_error || write) ? 32'd0 : response_rdata;
    end
  end

endmodule

module dfe_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        reg_write,
  output logic [3:0]  reg_index,
  output logic [31:0] reg_wdata,
  input  logic [31:0] read_data,
  output logic        cfg_write_hold,
  input  logic        cfg_busy,
  output logic        cmd_start,
  output logic [2:0]  cmd_op,
  output logic [8:0]  cmd_addr,
  input  logic        cmd_done,
  input  logic        cmd_fail,
  input  logic [31:0] cmd_rdata,
  input  logic        mod_avail,
  output logic        ahb_error
);

  localparam logic [2:0] OP_COEF_READ = 3'd1;
  localparam logic [2:0] OP_COEF_WRITE = 3'd2;
  localparam logic [2:0] OP_EST_READ = 3'd3;
  localparam logic [2:0] OP_EST_WRITE = 3'd4;
  localparam logic [2:0] OP_STATUS = 3'd5;

  typedef enum logic [2:0] {
    DATA_IDLE,
    DATA_LOCAL,
    DATA_OK,
    DATA_MOD,
    DATA_MOD_WAIT,
    DATA_ERROR1,
    DATA_ERROR2
  } data_state_t;

  data_state_t state;
  logic        write_q;
  logic        ready_q;

  // an address phase taken while the reset is still releasing is kept for the two edges until
  // the slave runs, and hreadyout stays low meanwhile, so the transfer is served and not lost
  logic        caught1;
  logic        caught2;
  logic        pending;
  logic [15:0] caught_haddr;
  logic        caught_hwrite;
  logic [2:0]  caught_hsize;
  logic [15:0] address;
  logic        write;
  logic [2:0]  size;

  always_ff @(posedge clk) begin
    caught1 <= ~rst_n & hsel & hready & htrans[1];
    caught2 <= ~rst_n & caught1;
    if (!pending) begin
      caught_haddr <= haddr;
      caught_hwrite <= hwrite;
      caught_hsize <= hsize;
    end
  end

  assign pending = caught1 | caught2;
  assign address = pending ? caught_haddr : haddr;
  assign write = pending ? caught_hwrite : hwrite;
  assign size = pending ? caught_hsize : hsize;
  assign hreadyout = ready_q & ~pending;

  // address phase decode
  logic       accept;
  logic       local_space;
  logic       coef_space;
  logic       est_space;
  logic [3:0] index;
  logic       index_exists;
  logic       read_only;
  logic       drop_count_read;
  logic       mod_access;
  logic       bad;
  logic [2:0] op_next;

  assign accept = pending | (hsel & hready & htrans[1]);
  assign index = address[5:2];
  assign local_space = address[15:6] == 10'd0;
  assign coef_space = address[15:11] == 5'b00010;
  assign est_space = address[15:11] == 5'b00100;
  assign index_exists = (index != 4'd11);
  assign read_only = (index == 4'd0) | (index == 4'd12) | (index == 4'd13);
  assign drop_count_read = local_space & (index == 4'd13) & ~write;
  assign mod_access = coef_space | est_space | drop_count_read;
  assign bad = (size != 3'b010) | (address[1:0] != 2'b00) | ~(coef_space | est_space | (local_space & index_exists)) | (local_space & write & read_only);

  always_comb begin
    op_next = OP_STATUS;
    if (coef_space) begin
      op_next = write ? OP_COEF_WRITE : OP_COEF_READ;
    end else if (est_space) begin
      op_next = write ? OP_EST_WRITE : OP_EST_READ;
    end
  end

  // data phase checks
  logic       config_index;
  logic [6:0] decim;
  logic [6:0] taps;
  logic       fir_cfg_valid;

  assign config_index = (reg_index >= 4'd1) & (reg_index <= 4'd10);
  assign decim = hwdata[6:0];
  assign taps = hwdata[14:8];
  assign fir_cfg_valid = (decim >= 7'd4) & (decim <= 7'd64) & (taps >= 7'd1) & (taps <= decim);

  assign cfg_write_hold = config_index & write_q & ((state == DATA_LOCAL) | reg_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DATA_IDLE;
      ready_q <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      write_q <= 1'b0;
      reg_write <= 1'b0;
      reg_index <= 4'd0;
      reg_wdata <= 32'd0;
      cmd_start <= 1'b0;
      cmd_op <= OP_STATUS;
      cmd_addr <= 9'd0;
      ahb_error <= 1'b0;
    end else begin
      reg_write <= 1'b0;
      cmd_start <= 1'b0;
      ahb_error <= 1'b0;

      case (state)
        DATA_LOCAL: begin
          if (!(write_q && config_index && cfg_busy)) begin
            reg_wdata <= hwdata;
            if (write_q && reg_index == 4'd2 && !fir_cfg_valid) begin
              state <= DATA_ERROR1;
              hresp <= 1'b1;
              ahb_error <= 1'b1;
            end else begin
              reg_write <= write_q;
              hrdata <= read_data;
              state <= DATA_OK;
              ready_q <= 1'b1;
            end
          end
        end
        DATA_MOD: begin
          reg_wdata <= hwdata;
          cmd_start <= 1'b1;
          state <= DATA_MOD_WAIT;
        end
        DATA_MOD_WAIT: begin
          if (cmd_done) begin
            if (cmd_fail) begin
              state <= DATA_ERROR1;
              hresp <= 1'b1;
              ahb_error <= 1'b1;
            end else begin
              if (!write_q) begin
                hrdata <= cmd_rdata;
              end
              state <= DATA_OK;
              ready_q <= 1'b1;
            end
          end
        end
        DATA_ERROR1: begin
          state <= DATA_ERROR2;
          ready_q <= 1'b1;
        end
        default: begin
          state <= DATA_IDLE;
          ready_q <= 1'b1;
          hresp <= 1'b0;
        end
      endcase

      // a new address phase ends the completed transfer
      if (ready_q) begin
        hresp <= 1'b0;
        if (accept) begin
          write_q <= write;
          reg_index <= index;
          cmd_op <= op_next;
          cmd_addr <= address[10:2];
          ready_q <= 1'b0;
          if (bad || (mod_access && !mod_avail)) begin
            state <= DATA_ERROR1;
            hresp <= 1'b1;
            ahb_error <= 1'b1;
          end else if (mod_access) begin
            state <= DATA_MOD;
          end else begin
            state <= DATA_LOCAL;
          end
        end else begin
          state <= DATA_IDLE;
          ready_q <= 1'b1;
        end
      end
    end
  end

endmodule

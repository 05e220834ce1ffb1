// ============================================================================
// ring_node.sv : register ring node and ring side of crossings
// ============================================================================

module ring_node #(
  parameter int SNAP_W = 76
) (
  input  logic              ring_clk,
  input  logic              ring_rst,
  input  logic              port_block,
  input  logic              core_rst,

  input  logic              ring_in_valid,
  output logic              ring_in_ready,
  input  logic [15:0]       ring_in_data,
  output logic              ring_out_valid,
  input  logic              ring_out_ready,
  output logic [15:0]       ring_out_data,

  output logic              wr_req,
  output logic [1:0]        wr_sel,
  output logic [29:0]       wr_value,
  input  logic              wr_ack,

  input  logic              snap_req,
  input  logic [SNAP_W-1:0] snap_data,
  output logic              snap_ack
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [6:0] ADDR_CTRL         = 7'h00;
  localparam logic [6:0] ADDR_SCRATCH      = 7'h01;
  localparam logic [6:0] ADDR_ERR_CLEAR    = 7'h02;
  localparam logic [6:0] ADDR_STATUS       = 7'h04;
  localparam logic [6:0] ADDR_RESULT_COUNT = 7'h05;
  localparam logic [6:0] ADDR_SESSION      = 7'h06;
  localparam logic [6:0] ADDR_NODE         = 7'h10;

  // --------------------------------------------------------------------------
  // Crossing synchronizers
  // --------------------------------------------------------------------------

  logic core_in_reset;
  logic write_ack_seen;
  logic snap_req_seen;

  // No reset here, so the view of the core reset is already exact in the
  // first cycle after a ring reset.
  sync_bit u_core_reset_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // Resets to 1, so a new write waits until the core has dropped any
  // acknowledge left over from before the ring reset.
  sync_bit #(.RESET_VALUE(1'b1)) u_write_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (wr_ack),
    .q   (write_ack_seen)
  );

  sync_bit u_snap_req_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (snap_req),
    .q   (snap_req_seen)
  );

  // --------------------------------------------------------------------------
  // Word stage
  // --------------------------------------------------------------------------

  logic [15:0] stage_word [2];
  logic        stage_write_pointer;
  logic        stage_read_pointer;
  logic [1:0]  stage_count;
  logic [1:0]  stage_count_next;
  logic        stage_ready;
  logic        push;
  logic        pop;
  logic        head_valid;
  logic [15:0] head;
  logic        write_open_next;

  assign ring_in_ready    = stage_ready && !port_block;
  assign push             = ring_in_valid && ring_in_ready;
  assign head_valid       = stage_count != 2'd0;
  assign head             = stage_word[stage_read_pointer];
  assign stage_count_next = stage_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge ring_clk) begin
    if (push) begin
      stage_word[stage_write_pointer] <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stage_write_pointer <= 1'b0;
      stage_read_pointer  <= 1'b0;
      stage_count         <= 2'd0;
    end else begin
      stage_write_pointer <= stage_write_pointer ^ push;
      stage_read_pointer  <= stage_read_pointer ^ pop;
      stage_count         <= stage_count_next;
    end
  end

  // Ready is 1 during reset, masked at the port, so a header is taken in
  // the first cycle after the reset ends.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      stage_ready <= 1'b1;
    end else begin
      stage_ready <= stage_count_next != 2'd2 && !write_open_next;
    end
  end

  // --------------------------------------------------------------------------
  // Frame handling
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    ST_HEADER,
    ST_FORWARD_DATA1,
    ST_FORWARD_DATA2,
    ST_SERVE_DATA1,
    ST_SERVE_DATA2,
    ST_READ,
    ST_WRITE_START,
    ST_WRITE_REQUEST,
    ST_WRITE_RELEASE,
    ST_RESPONSE_HEADER,
    ST_RESPONSE_DATA1,
    ST_RESPONSE_DATA2
  } state_t;

  state_t      state;
  state_t      state_next;
  state_t      serve_next;

  logic        access_write;
  logic [6:0]  access_addr;
  logic        access_nack;
  logic [29:0] access_value;

  logic        head_first;
  logic        head_response;
  logic [4:0]  head_hops;
  logic        head_to_serve;
  logic        head_decrement;
  logic        forwarding;
  logic        parsing;
  logic        responding;
  logic        writing;
  logic        forward_word;
  logic        consume_word;
  logic [15:0] forward_data;
  logic [15:0] response_data;

  logic        writable;
  logic        read_done;
  logic        read_nack;
  logic [29:0] read_value;
  logic        write_performed;

  // Header fields
  assign head_first     = head[15];
  assign head_response  = head[13];
  assign head_hops      = head[12:8];
  assign head_to_serve  = head_first && !head_response && head_hops == 5'd1;
  assign head_decrement = head_first && !head_response && head_hops >= 5'd2;

  // Word routing
  assign forwarding   = state == ST_FORWARD_DATA1 || state == ST_FORWARD_DATA2;
  assign parsing      = state == ST_HEADER || forwarding ||
                        state == ST_SERVE_DATA1 || state == ST_SERVE_DATA2;
  assign responding   = state == ST_RESPONSE_HEADER || state == ST_RESPONSE_DATA1 ||
                        state == ST_RESPONSE_DATA2;
  assign writing      = state == ST_WRITE_START || state == ST_WRITE_REQUEST ||
                        state == ST_WRITE_RELEASE;
  assign forward_word = parsing && head_valid && (head_first ? !head_to_serve : forwarding);
  assign consume_word = parsing && head_valid && !forward_word;
  assign pop          = consume_word || (forward_word && ring_out_ready);

  // Output words
  assign forward_data = head_decrement ? {head[15:13], head_hops - 5'd1, head[7:0]} : head;

  always_comb begin
    unique case (state)
      ST_RESPONSE_HEADER: response_data = {1'b1, access_write, 1'b1, 5'd0, access_nack, access_addr};
      ST_RESPONSE_DATA1:  response_data = {1'b0, access_value[29:15]};
      default:            response_data = {1'b0, access_value[14:0]};
    endcase
  end

  assign ring_out_valid = !port_block && (forward_word || responding);
  assign ring_out_data  = responding ? response_data : forward_data;

  // Served frame dispatch
  assign writable = access_addr == ADDR_CTRL || access_addr == ADDR_SCRATCH ||
                    access_addr == ADDR_ERR_CLEAR;

  always_comb begin
    if (!access_write) begin
      serve_next = ST_READ;
    end else if (writable && !core_in_reset) begin
      serve_next = ST_WRITE_START;
    end else begin
      serve_next = ST_RESPONSE_HEADER;
    end
  end

  // Next state
  always_comb begin
    state_next = state;
    unique case (state)
      ST_HEADER, ST_FORWARD_DATA1, ST_FORWARD_DATA2, ST_SERVE_DATA1, ST_SERVE_DATA2: begin
        if (head_valid && head_first) begin
          if (head_to_serve) begin
            state_next = ST_SERVE_DATA1;
          end else if (ring_out_ready) begin
            state_next = ST_FORWARD_DATA1;
          end
        end else if (head_valid) begin
          unique case (state)
            ST_FORWARD_DATA1: begin
              if (ring_out_ready) begin
                state_next = ST_FORWARD_DATA2;
              end
            end
            ST_FORWARD_DATA2: begin
              if (ring_out_ready) begin
                state_next = ST_HEADER;
              end
            end
            ST_SERVE_DATA1: state_next = ST_SERVE_DATA2;
            ST_SERVE_DATA2: state_next = serve_next;
            default:        state_next = ST_HEADER;
          endcase
        end
      end
      ST_READ: begin
        if (read_done) begin
          state_next = ST_RESPONSE_HEADER;
        end
      end
      ST_WRITE_START: begin
        if (core_in_reset) begin
          state_next = ST_RESPONSE_HEADER;
        end else if (!write_ack_seen) begin
          state_next = ST_WRITE_REQUEST;
        end
      end
      ST_WRITE_REQUEST: begin
        if (core_in_reset || write_ack_seen) begin
          state_next = ST_WRITE_RELEASE;
        end
      end
      ST_WRITE_RELEASE: begin
        if (!write_ack_seen) begin
          state_next = ST_RESPONSE_HEADER;
        end
      end
      ST_RESPONSE_HEADER: begin
        if (ring_out_ready) begin
          state_next = ST_RESPONSE_DATA1;
        end
      end
      ST_RESPONSE_DATA1: begin
        if (ring_out_ready) begin
          state_next = ST_RESPONSE_DATA2;
        end
      end
      ST_RESPONSE_DATA2: begin
        if (ring_out_ready) begin
          state_next = ST_HEADER;
        end
      end
      default: state_next = ST_HEADER;
    endcase
  end

  assign write_open_next = state_next == ST_WRITE_START || state_next == ST_WRITE_REQUEST ||
                           state_next == ST_WRITE_RELEASE;

  // A FIRST word in place of a data word drops the frame in progress, because
  // the new header overwrites the state.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state  <= ST_HEADER;
      wr_req <= 1'b0;
    end else begin
      state  <= state_next;
      wr_req <= state_next == ST_WRITE_REQUEST;
    end
  end

  // Access registers
  always_ff @(posedge ring_clk) begin
    if (parsing && head_valid && head_to_serve) begin
      access_write <= head[14];
      access_addr  <= head[6:0];
    end

    if (state == ST_SERVE_DATA1 && head_valid && !head_first) begin
      access_value[29:15] <= head[14:0];
    end

    if (state == ST_SERVE_DATA2 && head_valid && !head_first) begin
      access_value[14:0] <= head[14:0];
      access_nack        <= access_write && serve_next == ST_RESPONSE_HEADER;
    end

    if (state == ST_READ && read_done) begin
      access_value <= read_value;
      access_nack  <= read_nack;
    end

    if (writing && core_in_reset) begin
      access_nack <= 1'b1;
    end
  end

  // The write data are held in the access registers until the handshake
  // has closed.
  assign wr_sel   = access_addr[1:0];
  assign wr_value = access_value;

  assign write_performed = state == ST_WRITE_REQUEST && write_ack_seen && !core_in_reset;

  // --------------------------------------------------------------------------
  // Snapshot copy
  // --------------------------------------------------------------------------

  logic              snap_capture;
  logic              snap_ack_fall;
  logic              copy_stale;
  logic              copy_valid;
  logic [SNAP_W-1:0] copy;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_seen;
    end
  end

  // The core holds snap_data while its request is up
  assign snap_capture  = snap_req_seen && !snap_ack;
  assign snap_ack_fall = !snap_req_seen && snap_ack;

  always_ff @(posedge ring_clk) begin
    if (snap_capture) begin
      copy <= snap_data;
    end
  end

  // The core loads the next snapshot when it sees the acknowledge fall. A
  // copy is therefore fresh only if that fall came after the last performed
  // write, the end of the last ring reset and the end of the last core reset
  // as the ring saw it. Each of these marks the copy stale until the next fall.
  always_ff @(posedge ring_clk) begin
    if (ring_rst || write_performed || core_in_reset) begin
      copy_stale <= 1'b1;
      copy_valid <= 1'b0;
    end else begin
      if (snap_ack_fall) begin
        copy_stale <= 1'b0;
      end
      if (snap_capture && !copy_stale) begin
        copy_valid <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read values
  // --------------------------------------------------------------------------

  logic        copy_cmd_en;
  logic [29:0] copy_scratch;
  logic [4:0]  copy_status_low;
  logic [3:0]  copy_errors;
  logic [15:0] copy_result_count;
  logic [19:0] copy_session;

  assign copy_cmd_en       = copy[0];
  assign copy_scratch      = copy[30:1];
  assign copy_status_low   = copy[35:31];
  assign copy_errors       = copy[39:36];
  assign copy_result_count = copy[55:40];
  assign copy_session      = copy[75:56];

  always_comb begin
    read_done  = 1'b1;
    read_nack  = 1'b0;
    read_value = '0;
    unique case (access_addr)
      ADDR_NODE: begin
        read_value[0] = core_in_reset;
      end
      ADDR_CTRL, ADDR_SCRATCH, ADDR_ERR_CLEAR, ADDR_STATUS, ADDR_RESULT_COUNT, ADDR_SESSION: begin
        if (core_in_reset) begin
          read_value[0] = access_addr == ADDR_CTRL;
        end else if (!copy_valid) begin
          read_done = 1'b0;
        end else begin
          unique case (access_addr)
            ADDR_CTRL:         read_value[0]     = copy_cmd_en;
            ADDR_SCRATCH:      read_value        = copy_scratch;
            ADDR_STATUS:       read_value[11:0]  = {copy_errors, 3'b000, copy_status_low};
            ADDR_RESULT_COUNT: read_value[15:0]  = copy_result_count;
            ADDR_SESSION:      read_value[19:0]  = copy_session;
            default:           read_value        = '0;
          endcase
        end
      end
      default: begin
        read_nack = 1'b1;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  stage_no_overflow: assert property (@(posedge ring_clk) disable iff (ring_rst)
    !(push && stage_count == 2'd2));

endmodule

// Key install: drains the engine, writes the round keys to every slice and starts the hash keys.
module mee_key_install (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init_busy,
  input  logic       key_pending,
  input  logic [1:0] key_slot,
  input  logic       drained,        // no request held and no tag allocated
  output logic       stop,           // close the AW and AR ports
  output logic       expand_start,
  input  logic       rk_valid,
  input  logic [3:0] rk_round,
  output logic       hk_valid,
  output logic [1:0] hk_slice,
  input  logic       hk_ready,
  output logic [3:0] slot_loaded,
  output logic       install_done
);

  typedef enum logic [2:0] {
    IDLE,
    CLOSE,
    DRAIN,
    EXPAND,
    HASH_KEYS,
    DONE
  } state_t;

  state_t     state;
  logic [1:0] close_wait;

  assign stop = state != IDLE;
  assign hk_valid = state == HASH_KEYS;
  assign install_done = state == DONE;

  // SEQUENCE
  // The ready outputs are registered, so requests can still arrive for two cycles after stop.
  // The drain check starts only after that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      close_wait <= '0;
      hk_slice <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (key_pending && !init_busy) begin
            state <= CLOSE;
          end
          close_wait <= '0;
        end
        CLOSE: begin
          close_wait <= close_wait + 2'd1;
          if (close_wait == 2'd2) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= EXPAND;
          end
        end
        EXPAND: begin
          if (rk_valid && rk_round == 4'd10) begin
            state <= HASH_KEYS;
          end
        end
        HASH_KEYS: begin
          if (hk_ready) begin
            hk_slice <= hk_slice + 2'd1;
            if (hk_slice == 2'd3) begin
              state <= DONE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // EXPANSION START
  // The start is registered, so the drain check, which gathers the whole request unit and every
  // tag, does not reach the expansion's key select. The expansion then runs in the EXPAND state,
  // one round key every two cycles, which ends with round 10.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expand_start <= 1'b0;
    end else begin
      expand_start <= (state == DRAIN) & drained;
    end
  end

  // LOADED SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_loaded <= '0;
    end else if (install_done) begin
      slot_loaded[key_slot] <= 1'b1;
    end
  end

endmodule

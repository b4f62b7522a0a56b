// Key load port on key_clk and its four-phase handshake into core_clk.
module mee_key_load (
  // KEY CLOCK DOMAIN
  input  logic         key_clk,
  input  logic         key_rst_n,        // synchronized
  input  logic         key_load_valid,
  output logic         key_load_ready,
  input  logic [1:0]   key_load_slot,
  input  logic [31:0]  key_load_data,

  // CORE CLOCK DOMAIN
  input  logic         core_clk,
  input  logic         core_rst_n,       // synchronized
  output logic         key_pending,
  output logic [127:0] key_value,
  output logic [1:0]   key_slot,
  input  logic         install_done
);

  logic         ready_q;
  logic         request_q;
  logic [1:0]   word_count;
  logic [127:0] held_key;
  logic [1:0]   held_slot;
  logic         acknowledge_seen;
  logic         accept;

  logic         request_seen;
  logic         acknowledge_q;
  logic         take_key;

  // WORD COLLECTION
  // The port closes as soon as the key reset asserts, ahead of the synchronous reset.
  assign key_load_ready = ready_q && key_rst_n;
  assign accept = key_load_valid && key_load_ready;

  always_ff @(posedge key_clk) begin
    if (!key_rst_n) begin
      word_count <= 2'd0;
    end else if (accept) begin
      word_count <= word_count + 2'd1;
    end
  end

  // The held key and slot have no reset. The core may still copy them for a few core cycles after
  // a key reset has lowered request_q, so they change only with a word taken on the port, and the
  // port stays closed until the acknowledge of that copy has been seen.
  always_ff @(posedge key_clk) begin
    if (accept) begin
      held_key <= {held_key[95:0], key_load_data};
      held_slot <= key_load_slot;
    end
  end

  // KEY SIDE HANDSHAKE
  // After a key reset the port stays closed until the acknowledge of an earlier key has fallen,
  // because the core may still be taking that key.
  mee_sync u_acknowledge_sync (
    .clk      (key_clk),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_seen)
  );

  always_ff @(posedge key_clk) begin
    if (!key_rst_n) begin
      ready_q <= 1'b0;
      request_q <= 1'b0;
    end else if (accept && word_count == 2'd3) begin
      ready_q <= 1'b0;
      request_q <= 1'b1;
    end else if (request_q && acknowledge_seen) begin
      request_q <= 1'b0;
    end else if (!request_q && !ready_q && !acknowledge_seen) begin
      ready_q <= 1'b1;
    end
  end

  // CORE SIDE HANDSHAKE
  // The acknowledge stays high until the copied key is installed and the request has fallen,
  // so no second key can be offered while one is pending. A core reset drops the pending key
  // and loads the acknowledge with the synchronized request: a request seen during the reset,
  // copied before it or not, is answered without a copy, and the acknowledge falls only once
  // the request is seen low. The core therefore copies only a request that rises after its
  // reset has ended, never one older than a key reset that has not yet reached the key side,
  // and never one request twice.
  mee_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request_q),
    .sync_out (request_seen)
  );

  assign take_key = request_seen && !acknowledge_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge_q <= request_seen;
      key_pending <= 1'b0;
      key_slot <= 2'd0;
    end else if (take_key) begin
      acknowledge_q <= 1'b1;
      key_pending <= 1'b1;
      key_slot <= held_slot;
    end else begin
      if (install_done) begin
        key_pending <= 1'b0;
      end
      if (!request_seen && !key_pending) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // Qualified by key_pending, so no reset
  always_ff @(posedge core_clk) begin
    if (take_key) begin
      key_value <= held_key;
    end
  end

endmodule

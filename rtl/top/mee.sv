// Memory encryption engine for one LPDDR5 channel, with four slices.
module mee (
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           key_clk,
  input  logic           key_rst_n,
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [151:0]   scan_in,      // top chains [23:0], then 32 a slice
  output logic [151:0]   scan_out,

  // NOC WRITE
  input  logic           noc_awvalid,
  output logic           noc_awready,
  input  logic [7:0]     noc_awid,
  input  logic [39:0]    noc_awaddr,
  input  logic [7:0]     noc_awlen,
  input  logic [2:0]     noc_awsize,
  input  logic [1:0]     noc_awburst,
  input  logic [11:0]    noc_awuser,
  input  logic           noc_wvalid,
  output logic           noc_wready,
  input  logic [127:0]   noc_wdata,
  input  logic [15:0]    noc_wstrb,
  input  logic           noc_wlast,
  output logic           noc_bvalid,
  input  logic           noc_bready,
  output logic [7:0]     noc_bid,
  output logic [1:0]     noc_bresp,

  // NOC READ
  input  logic           noc_arvalid,
  output logic           noc_arready,
  input  logic [7:0]     noc_arid,
  input  logic [39:0]    noc_araddr,
  input  logic [7:0]     noc_arlen,
  input  logic [2:0]     noc_arsize,
  input  logic [1:0]     noc_arburst,
  input  logic [10:0]    noc_aruser,
  output logic           noc_rvalid,
  input  logic           noc_rready,
  output logic [7:0]     noc_rid,
  output logic [127:0]   noc_rdata,
  output logic [1:0]     noc_rresp,
  output logic           noc_rlast,

  // CONTROLLER WRITE
  output logic           mc_awvalid,
  input  logic           mc_awready,
  output logic [6:0]     mc_awid,
  output logic [39:0]    mc_awaddr,
  output logic [7:0]     mc_awlen,
  output logic [2:0]     mc_awsize,
  output logic [1:0]     mc_awburst,
  output logic [10:0]    mc_awuser,
  output logic           mc_wvalid,
  input  logic           mc_wready,
  output logic [127:0]   mc_wdata,
  output logic [15:0]    mc_wstrb,
  output logic           mc_wlast,
  input  logic           mc_bvalid,
  output logic           mc_bready,
  input  logic [6:0]     mc_bid,
  input  logic [1:0]     mc_bresp,

  // CONTROLLER READ
  output logic           mc_arvalid,
  input  logic           mc_arready,
  output logic [6:0]     mc_arid,
  output logic [39:0]    mc_araddr,
  output logic [7:0]     mc_arlen,
  output logic [2:0]     mc_arsize,
  output logic [1:0]     mc_arburst,
  output logic [10:0]    mc_aruser,
  input  logic           mc_rvalid,
  output logic           mc_rready,
  input  logic [6:0]     mc_rid,
  input  logic [127:0]   mc_rdata,
  input  logic [1:0]     mc_rresp,
  input  logic           mc_rlast,

  // KEY LOAD
  input  logic           key_load_valid,
  output logic           key_load_ready,
  input  logic [1:0]     key_load_slot,
  input  logic [31:0]    key_load_data,

  // POISON QUERY
  input  logic           poison_req_valid,
  output logic           poison_req_ready,
  input  logic [8:0]     poison_req_tensor,
  output logic           poison_resp_valid,
  input  logic           poison_resp_ready,
  output logic           poison_resp_poison,
  output logic           poison_resp_open
);

  // RESETS AND TEST
  logic core_reset_n;
  logic key_reset_n;
  logic slice_reset_n;
  logic test_en;

  mee_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_pin  (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_n)
  );

  mee_reset_sync u_key_reset (
    .clk        (key_clk),
    .rst_n_pin  (key_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (key_reset_n)
  );

  // The slices are far from the synchronizer, so their reset leaves through one register here.
  always_ff @(posedge core_clk) begin
    slice_reset_n <= core_reset_n;
  end

  assign test_en = scan_en | scan_mode;
  assign scan_out[23:0] = '0;

  // SLICE SIGNALS
  logic [3:0]        rq_valid;
  logic [4:0]        rq_tag;
  logic [1:0]        rq_kind;
  logic [1:0]        rq_slot;
  logic [8:0]        rq_tensor;
  logic [33:0]       rq_addr;
  logic [47:0]       rq_version;
  logic              rq_next;
  logic [7:0]        rq_noc_id;
  logic              rq_fold;
  logic              rk_valid;
  logic [3:0]        rk_round;
  logic [127:0]      rk_data;
  logic [3:0]        xf_valid;
  logic [3:0][4:0]   xf_tag;
  logic [3:0][1:0]   xf_block;
  logic [3:0][127:0] xf_data;
  logic [3:0]        xf_bad;
  logic [3:0][3:0]   xf_side;
  logic [3:0]        xf_ready;
  logic [3:0][31:0]  ks_ready;
  logic [3:0]        hash_busy;
  logic [3:0]        xo_valid;
  logic [3:0][4:0]   xo_tag;
  logic [3:0][1:0]   xo_block;
  logic [3:0][127:0] xo_data;
  logic [3:0][7:0]   xo_noc_id;
  logic [3:0][3:0]   xo_side;
  logic [3:0]        bq_valid;
  logic [4:0]        bq_tag;
  logic              bq_error;
  logic [3:0]        res_valid;
  logic [3:0]        res_ready;
  logic [3:0]        res_pad;
  logic [3:0]        res_fold;
  logic [3:0]        res_b;
  logic [3:0]        res_error;
  logic [3:0][8:0]   res_tensor;
  logic [3:0][7:0]   res_noc_id;
  logic [3:0][63:0]  res_value;
  logic [3:0][31:0]  tag_free;

  // TENSOR TABLE
  logic        init_busy;
  logic [7:0]  init_row;
  logic        cfg_write_valid;
  logic [8:0]  cfg_write_tensor;
  logic [63:0] cfg_write_data;
  logic        int_update_valid;
  logic [8:0]  int_update_tensor;
  logic        int_write_valid;
  logic [8:0]  int_write_tensor;
  logic [63:0] int_write_data;
  logic        int_read_valid;
  logic [8:0]  int_read_tensor;
  logic        int_read_grant;
  logic [63:0] int_entry;
  logic        int_entry_open;
  logic        int_entry_last;
  logic [1:0]  lookup_free;
  logic [1:0]  lookup_valid;
  logic [1:0][8:0] lookup_tensor;
  logic        capture_valid;
  logic        capture_bank;
  logic [63:0] entry;
  logic        entry_open;
  logic        entry_version_max;
  logic        poison_read_valid;
  logic [8:0]  poison_read_tensor;
  logic        poison_read_grant;
  logic        poison_read_poison;
  logic        poison_read_open;

  mee_tensor_table u_tensor_table (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_en            (test_en),
    .init_busy          (init_busy),
    .init_row           (init_row),
    .cfg_write_valid    (cfg_write_valid),
    .cfg_write_tensor   (cfg_write_tensor),
    .cfg_write_data     (cfg_write_data),
    .int_update_valid   (int_update_valid),
    .int_update_tensor  (int_update_tensor),
    .int_write_valid    (int_write_valid),
    .int_write_tensor   (int_write_tensor),
    .int_write_data     (int_write_data),
    .int_read_valid     (int_read_valid),
    .int_read_tensor    (int_read_tensor),
    .int_read_grant     (int_read_grant),
    .int_entry          (int_entry),
    .int_entry_open     (int_entry_open),
    .int_entry_last     (int_entry_last),
    .lookup_free        (lookup_free),
    .lookup_valid       (lookup_valid),
    .lookup_tensor      (lookup_tensor),
    .capture_valid      (capture_valid),
    .capture_bank       (capture_bank),
    .entry              (entry),
    .entry_open         (entry_open),
    .entry_version_max  (entry_version_max),
    .poison_read_valid  (poison_read_valid),
    .poison_read_tensor (poison_read_tensor),
    .poison_read_grant  (poison_read_grant),
    .poison_read_poison (poison_read_poison),
    .poison_read_open   (poison_read_open)
  );

  // KEY LOAD AND INSTALL
  logic         key_pending;
  logic [127:0] key_value;
  logic [1:0]   key_slot;
  logic         install_done;
  logic         install_stop;
  logic         expand_start;
  logic         drained;
  logic         hk_valid;
  logic [1:0]   hk_slice;
  logic         hk_ready;
  logic [3:0]   slot_loaded;
  logic         key_load_ready_int;

  mee_key_load u_key_load (
    .key_clk        (key_clk),
    .key_rst_n      (key_reset_n),
    .key_load_valid (key_load_valid),
    .key_load_ready (key_load_ready_int),
    .key_load_slot  (key_load_slot),
    .key_load_data  (key_load_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .key_pending    (key_pending),
    .key_value      (key_value),
    .key_slot       (key_slot),
    .install_done   (install_done)
  );

  mee_key_expand u_key_expand (
    .core_clk (core_clk),
    .rst_n    (core_reset_n),
    .start    (expand_start),
    .key      (key_value),
    .rk_valid (rk_valid),
    .rk_round (rk_round),
    .rk_data  (rk_data),
    .busy     ()
  );

  mee_key_install u_key_install (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .init_busy    (init_busy),
    .key_pending  (key_pending),
    .key_slot     (key_slot),
    .drained      (drained),
    .stop         (install_stop),
    .expand_start (expand_start),
    .rk_valid     (rk_valid),
    .rk_round     (rk_round),
    .hk_valid     (hk_valid),
    .hk_slice     (hk_slice),
    .hk_ready     (hk_ready),
    .slot_loaded  (slot_loaded),
    .install_done (install_done)
  );

  // NOC W INPUT REGISTER
  logic         w_valid;
  logic         w_ready;
  logic         w_take;
  logic         w_consume;
  logic [127:0] w_data;
  logic [15:0]  w_strb;
  logic         w_last;
  logic         awready_q;
  logic         wready_q;
  logic         arready_q;

  mee_skid #(
    .WIDTH (145)
  ) u_noc_w (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_en   (test_en),
    .enable    (!init_busy),
    .in_valid  (noc_wvalid),
    .in_ready  (wready_q),
    .in_data   ({noc_wdata, noc_wstrb, noc_wlast}),
    .out_valid (w_valid),
    .out_ready (w_consume),
    .out_data  ({w_data, w_strb, w_last}),
    .empty     ()
  );

  assign w_consume = w_ready | w_take;

  // REQUEST UNIT
  logic            int_pending_valid;
  logic [8:0]      int_pending_tensor;
  logic            int_closing_write;
  logic            tag_force_valid;
  logic [1:0]      tag_force_slice;
  logic            tag_choice_valid;
  logic [1:0]      tag_choice_slice;
  logic [4:0]      tag_choice_tag;
  logic            tag_alloc;
  logic            tag_release_valid;
  logic [1:0]      tag_release_slice;
  logic [4:0]      tag_release_tag;
  logic [3:0][31:0] allocated;
  logic            none_allocated;
  logic            b_done_valid;
  logic [7:0]      b_done_id;
  logic            r_done_valid;
  logic [7:0]      r_done_id;
  logic            wq_push;
  logic [1:0]      wq_push_kind;
  logic [1:0]      wq_push_slice;
  logic [4:0]      wq_push_tag;
  logic [7:0]      wq_push_id;
  logic [4:0]      wq_count;
  logic            rerr_push;
  logic [7:0]      rerr_push_id;
  logic [7:0]      rerr_push_len;
  logic [3:0]      rerr_count;
  logic            mcaw_push;
  logic            mcar_push;
  logic [51:0]     mc_push_data;
  logic [3:0]      mcaw_count;
  logic [3:0]      mcar_count;
  logic            request_idle;

  mee_request_unit #(
    .WQ_CAPACITY   (16),
    .RERR_CAPACITY (4),
    .MCAW_CAPACITY (4),
    .MCAR_CAPACITY (4)
  ) u_request (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_en            (test_en),
    .enable             (!init_busy & !install_stop),
    .noc_awvalid        (noc_awvalid),
    .noc_awready        (awready_q),
    .noc_awid           (noc_awid),
    .noc_awaddr         (noc_awaddr),
    .noc_awlen          (noc_awlen),
    .noc_awsize         (noc_awsize),
    .noc_awburst        (noc_awburst),
    .noc_awuser         (noc_awuser),
    .w_valid            (w_valid),
    .w_take             (w_take),
    .noc_arvalid        (noc_arvalid),
    .noc_arready        (arready_q),
    .noc_arid           (noc_arid),
    .noc_araddr         (noc_araddr),
    .noc_arlen          (noc_arlen),
    .noc_arsize         (noc_arsize),
    .noc_arburst        (noc_arburst),
    .noc_aruser         (noc_aruser),
    .hk_valid           (hk_valid),
    .hk_slice           (hk_slice),
    .hk_slot            (key_slot),
    .hk_ready           (hk_ready),
    .slot_loaded        (slot_loaded),
    .lookup_free        (lookup_free),
    .lookup_valid       (lookup_valid),
    .lookup_tensor      (lookup_tensor),
    .capture_valid      (capture_valid),
    .capture_bank       (capture_bank),
    .entry              (entry),
    .entry_open         (entry_open),
    .entry_version_max  (entry_version_max),
    .cfg_write_valid    (cfg_write_valid),
    .cfg_write_tensor   (cfg_write_tensor),
    .cfg_write_data     (cfg_write_data),
    .int_pending_valid  (int_pending_valid),
    .int_pending_tensor (int_pending_tensor),
    .int_write_valid    (int_write_valid),
    .int_write_tensor   (int_write_tensor),
    .int_closing_write  (int_closing_write),
    .tag_force_valid    (tag_force_valid),
    .tag_force_slice    (tag_force_slice),
    .tag_choice_valid   (tag_choice_valid),
    .tag_choice_slice   (tag_choice_slice),
    .tag_choice_tag     (tag_choice_tag),
    .tag_alloc          (tag_alloc),
    .tag_release_valid  (tag_release_valid),
    .tag_release_slice  (tag_release_slice),
    .tag_release_tag    (tag_release_tag),
    .b_done_valid       (b_done_valid),
    .b_done_id          (b_done_id),
    .r_done_valid       (r_done_valid),
    .r_done_id          (r_done_id),
    .rq_valid           (rq_valid),
    .rq_tag             (rq_tag),
    .rq_kind            (rq_kind),
    .rq_slot            (rq_slot),
    .rq_tensor          (rq_tensor),
    .rq_addr            (rq_addr),
    .rq_version         (rq_version),
    .rq_next            (rq_next),
    .rq_noc_id          (rq_noc_id),
    .rq_fold            (rq_fold),
    .wq_push            (wq_push),
    .wq_push_kind       (wq_push_kind),
    .wq_push_slice      (wq_push_slice),
    .wq_push_tag        (wq_push_tag),
    .wq_push_id         (wq_push_id),
    .wq_count           (wq_count),
    .rerr_push          (rerr_push),
    .rerr_push_id       (rerr_push_id),
    .rerr_push_len      (rerr_push_len),
    .rerr_count         (rerr_count),
    .mcaw_push          (mcaw_push),
    .mcar_push          (mcar_push),
    .mc_push_data       (mc_push_data),
    .mcaw_count         (mcaw_count),
    .mcar_count         (mcar_count),
    .idle               (request_idle)
  );

  // TAG ALLOCATION
  logic [3:0][31:0] line_ready;

  mee_tag_alloc #(
    .WAIT_LIMIT (3)
  ) u_tag_alloc (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .tag_free       (tag_free),
    .line_ready     (line_ready),
    .force_valid    (tag_force_valid),
    .force_slice    (tag_force_slice),
    .choice_valid   (tag_choice_valid),
    .choice_slice   (tag_choice_slice),
    .choice_tag     (tag_choice_tag),
    .alloc_valid    (tag_alloc),
    .release_valid  (tag_release_valid),
    .release_slice  (tag_release_slice),
    .release_tag    (tag_release_tag),
    .allocated      (allocated),
    .none_allocated (none_allocated)
  );

  assign drained = request_idle & none_allocated;

  // SLICE STATUS
  // The read path's beat decision takes keystream-ready, and both paths take hash-busy, through
  // one register here, so that they start from flops beside the datapaths and not from slice pins
  // up to 400 um away. The write path keeps its own registered copy for its head line. A line's
  // first beat may therefore go one cycle later after its keystream is ready, and a slice can
  // receive one beat more after raising hash_busy, which the margin of that flag covers.
  logic [3:0]       hash_busy_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      line_ready <= '0;
      hash_busy_q <= '0;
    end else begin
      line_ready <= ks_ready & allocated;
      hash_busy_q <= hash_busy;
    end
  end

  // READ DATAPATH
  logic [4:0]   read_send_tag;
  logic [1:0]   read_send_block;
  logic [127:0] read_send_data;
  logic         read_send_bad;
  logic [3:0]   read_send_side;
  logic [3:0]   read_slice_offer;
  logic [3:0]   read_slice_claim;
  logic [3:0]   read_line_open;
  logic [3:0]   write_line_open;
  logic         mc_rready_q;
  logic         noc_rvalid_q;

  mee_read_path #(
    .RERR_DEPTH (3),
    .R_DEPTH    (5)
  ) u_read_path (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_en         (test_en),
    .enable          (!init_busy),
    .mc_rvalid       (mc_rvalid),
    .mc_rready       (mc_rready_q),
    .mc_rid          (mc_rid),
    .mc_rdata        (mc_rdata),
    .mc_rresp        (mc_rresp),
    .allocated       (allocated),
    .line_ready      (line_ready),
    .xf_ready        (xf_ready),
    .hash_busy       (hash_busy_q),
    .send_tag        (read_send_tag),
    .send_block      (read_send_block),
    .send_data       (read_send_data),
    .send_bad        (read_send_bad),
    .send_side       (read_send_side),
    .write_line_open (write_line_open),
    .slice_offer     (read_slice_offer),
    .slice_claim     (read_slice_claim),
    .slice_line_open (read_line_open),
    .rerr_push       (rerr_push),
    .rerr_push_id    (rerr_push_id),
    .rerr_push_len   (rerr_push_len),
    .rerr_count      (rerr_count),
    .xo_valid        (xo_valid),
    .xo_side         (xo_side),
    .xo_block        (xo_block),
    .xo_data         (xo_data),
    .xo_noc_id       (xo_noc_id),
    .noc_rvalid      (noc_rvalid_q),
    .noc_rready      (noc_rready),
    .noc_rid         (noc_rid),
    .noc_rdata       (noc_rdata),
    .noc_rresp       (noc_rresp),
    .noc_rlast       (noc_rlast),
    .r_done_valid    (r_done_valid),
    .r_done_id       (r_done_id)
  );

  // WRITE DATAPATH
  logic [3:0]   write_slice_offer;
  logic [4:0]   write_send_tag;
  logic [1:0]   write_send_block;
  logic [127:0] write_send_data;
  logic         write_send_bad;
  logic         mc_wvalid_q;
  logic         err_b_valid;
  logic [7:0]   err_b_id;
  logic         err_b_ready;

  mee_write_path #(
    .WQ_DEPTH  (15),
    .MCW_DEPTH (5)
  ) u_write_path (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_en          (test_en),
    .wq_push          (wq_push),
    .wq_push_kind     (wq_push_kind),
    .wq_push_slice    (wq_push_slice),
    .wq_push_tag      (wq_push_tag),
    .wq_push_id       (wq_push_id),
    .wq_count         (wq_count),
    .w_valid          (w_valid),
    .w_ready          (w_ready),
    .w_data           (w_data),
    .w_strb           (w_strb),
    .w_last           (w_last),
    .ks_ready         (ks_ready),
    .xf_ready         (xf_ready),
    .hash_busy        (hash_busy_q),
    .read_slice_claim (read_slice_claim),
    .read_line_open   (read_line_open),
    .slice_line_open  (write_line_open),
    .slice_offer      (write_slice_offer),
    .send_tag         (write_send_tag),
    .send_block       (write_send_block),
    .send_data        (write_send_data),
    .send_bad         (write_send_bad),
    .xo_valid         (xo_valid),
    .xo_side          (xo_side),
    .xo_block         (xo_block),
    .xo_data          (xo_data),
    .mc_wvalid        (mc_wvalid_q),
    .mc_wready        (mc_wready),
    .mc_wdata         (mc_wdata),
    .mc_wstrb         (mc_wstrb),
    .mc_wlast         (mc_wlast),
    .err_b_valid      (err_b_valid),
    .err_b_id         (err_b_id),
    .err_b_ready      (err_b_ready)
  );

  // SLICE DATA BEATS
  // The write path never offers a beat to a slice that a read beat claims, and the read path
  // claims no slice that a write line holds, so the data select follows that registered claim
  // and only the valid depends on the send decision. The valid takes the slice's own xf_ready
  // last, so that gate can sit beside the slice.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      xf_valid[slice] = xf_ready[slice] & (read_slice_offer[slice] | write_slice_offer[slice]);
      if (read_slice_claim[slice]) begin
        xf_tag[slice] = read_send_tag;
        xf_block[slice] = read_send_block;
        xf_data[slice] = read_send_data;
        xf_bad[slice] = read_send_bad;
        xf_side[slice] = read_send_side;
      end else begin
        xf_tag[slice] = write_send_tag;
        xf_block[slice] = write_send_block;
        xf_data[slice] = write_send_data;
        xf_bad[slice] = write_send_bad;
        xf_side[slice] = {2'b00, write_send_bad, 1'b0};
      end
    end
  end

  // CONTROLLER INTERFACE
  logic mc_awvalid_q;
  logic mc_arvalid_q;
  logic mc_bready_q;

  mee_controller_port #(
    .MCAW_DEPTH (3),
    .MCAR_DEPTH (3)
  ) u_controller_port (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_en      (test_en),
    .enable       (!init_busy),
    .mcaw_push    (mcaw_push),
    .mcar_push    (mcar_push),
    .mc_push_data (mc_push_data),
    .mcaw_count   (mcaw_count),
    .mcar_count   (mcar_count),
    .mc_awvalid   (mc_awvalid_q),
    .mc_awready   (mc_awready),
    .mc_awid      (mc_awid),
    .mc_awaddr    (mc_awaddr),
    .mc_awuser    (mc_awuser),
    .mc_arvalid   (mc_arvalid_q),
    .mc_arready   (mc_arready),
    .mc_arid      (mc_arid),
    .mc_araddr    (mc_araddr),
    .mc_aruser    (mc_aruser),
    .mc_bvalid    (mc_bvalid),
    .mc_bready    (mc_bready_q),
    .mc_bid       (mc_bid),
    .mc_bresp     (mc_bresp),
    .allocated    (allocated),
    .bq_valid     (bq_valid),
    .bq_tag       (bq_tag),
    .bq_error     (bq_error)
  );

  assign mc_awlen = 8'd3;
  assign mc_awsize = 3'd4;
  assign mc_awburst = 2'd1;
  assign mc_arlen = 8'd3;
  assign mc_arsize = 3'd4;
  assign mc_arburst = 2'd1;

  // INTEGRITY UNIT
  logic       int_b_push;
  logic [7:0] int_b_id;
  logic       int_b_error;
  logic [3:0] int_b_count;

  mee_integrity #(
    .B_CAPACITY (8)
  ) u_integrity (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_en           (test_en),
    .init_busy         (init_busy),
    .init_row          (init_row),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_fold          (res_fold),
    .res_b             (res_b),
    .res_error         (res_error),
    .res_tensor        (res_tensor),
    .res_noc_id        (res_noc_id),
    .res_value         (res_value),
    .int_read_valid    (int_read_valid),
    .int_read_tensor   (int_read_tensor),
    .int_read_grant    (int_read_grant),
    .int_entry         (int_entry),
    .int_entry_open    (int_entry_open),
    .int_entry_last    (int_entry_last),
    .int_update_valid  (int_update_valid),
    .int_update_tensor (int_update_tensor),
    .int_write_valid   (int_write_valid),
    .int_write_tensor  (int_write_tensor),
    .int_write_data    (int_write_data),
    .pending_valid     (int_pending_valid),
    .pending_tensor    (int_pending_tensor),
    .closing_write     (int_closing_write),
    .b_push            (int_b_push),
    .b_push_id         (int_b_id),
    .b_push_error      (int_b_error),
    .b_count           (int_b_count)
  );

  // WRITE RESPONSES
  logic noc_bvalid_q;

  mee_b_merge #(
    .INT_DEPTH (7)
  ) u_b_merge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_en        (test_en),
    .int_push       (int_b_push),
    .int_push_id    (int_b_id),
    .int_push_error (int_b_error),
    .int_count      (int_b_count),
    .err_valid      (err_b_valid),
    .err_id         (err_b_id),
    .err_ready      (err_b_ready),
    .noc_bvalid     (noc_bvalid_q),
    .noc_bready     (noc_bready),
    .noc_bid        (noc_bid),
    .noc_bresp      (noc_bresp),
    .b_done_valid   (b_done_valid),
    .b_done_id      (b_done_id)
  );

  // POISON QUERY
  logic poison_req_ready_q;
  logic poison_resp_valid_q;

  mee_poison_query u_poison_query (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .enable      (!init_busy),
    .req_valid   (poison_req_valid),
    .req_ready   (poison_req_ready_q),
    .req_tensor  (poison_req_tensor),
    .resp_valid  (poison_resp_valid_q),
    .resp_ready  (poison_resp_ready),
    .resp_poison (poison_resp_poison),
    .resp_open   (poison_resp_open),
    .read_valid  (poison_read_valid),
    .read_tensor (poison_read_tensor),
    .read_grant  (poison_read_grant),
    .read_poison (poison_read_poison),
    .read_open   (poison_read_open)
  );

  // PORT HANDSHAKE GATING
  // Every valid and ready output closes as soon as its domain's reset asserts, because the
  // registers behind it see the synchronous reset only at the next edge.
  assign noc_awready = awready_q & core_reset_n;
  assign noc_wready = wready_q & core_reset_n;
  assign noc_arready = arready_q & core_reset_n;
  assign noc_bvalid = noc_bvalid_q & core_reset_n;
  assign noc_rvalid = noc_rvalid_q & core_reset_n;
  assign mc_awvalid = mc_awvalid_q & core_reset_n;
  assign mc_wvalid = mc_wvalid_q & core_reset_n;
  assign mc_arvalid = mc_arvalid_q & core_reset_n;
  assign mc_bready = mc_bready_q & core_reset_n;
  assign mc_rready = mc_rready_q & core_reset_n;
  assign poison_req_ready = poison_req_ready_q & core_reset_n;
  assign poison_resp_valid = poison_resp_valid_q & core_reset_n;
  assign key_load_ready = key_load_ready_int & key_reset_n;

  // SLICES
  mee_slice u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[55:24]),
    .scan_out   (scan_out[55:24]),
    .rq_valid   (rq_valid[0]),
    .rq_tag     (rq_tag),
    .rq_kind    (rq_kind),
    .rq_slot    (rq_slot),
    .rq_tensor  (rq_tensor),
    .rq_addr    (rq_addr),
    .rq_version (rq_version),
    .rq_next    (rq_next),
    .rq_noc_id  (rq_noc_id),
    .rq_fold    (rq_fold),
    .rk_valid   (rk_valid),
    .rk_slot    (key_slot),
    .rk_round   (rk_round),
    .rk_data    (rk_data),
    .xf_valid   (xf_valid[0]),
    .xf_tag     (xf_tag[0]),
    .xf_block   (xf_block[0]),
    .xf_data    (xf_data[0]),
    .xf_bad     (xf_bad[0]),
    .xf_side    (xf_side[0]),
    .xf_ready   (xf_ready[0]),
    .ks_ready   (ks_ready[0]),
    .hash_busy  (hash_busy[0]),
    .xo_valid   (xo_valid[0]),
    .xo_tag     (xo_tag[0]),
    .xo_block   (xo_block[0]),
    .xo_data    (xo_data[0]),
    .xo_noc_id  (xo_noc_id[0]),
    .xo_side    (xo_side[0]),
    .bq_valid   (bq_valid[0]),
    .bq_tag     (bq_tag),
    .bq_error   (bq_error),
    .res_valid  (res_valid[0]),
    .res_ready  (res_ready[0]),
    .res_pad    (res_pad[0]),
    .res_fold   (res_fold[0]),
    .res_b      (res_b[0]),
    .res_error  (res_error[0]),
    .res_tensor (res_tensor[0]),
    .res_noc_id (res_noc_id[0]),
    .res_value  (res_value[0]),
    .tag_free   (tag_free[0])
  );

  mee_slice u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[87:56]),
    .scan_out   (scan_out[87:56]),
    .rq_valid   (rq_valid[1]),
    .rq_tag     (rq_tag),
    .rq_kind    (rq_kind),
    .rq_slot    (rq_slot),
    .rq_tensor  (rq_tensor),
    .rq_addr    (rq_addr),
    .rq_version (rq_version),
    .rq_next    (rq_next),
    .rq_noc_id  (rq_noc_id),
    .rq_fold    (rq_fold),
    .rk_valid   (rk_valid),
    .rk_slot    (key_slot),
    .rk_round   (rk_round),
    .rk_data    (rk_data),
    .xf_valid   (xf_valid[1]),
    .xf_tag     (xf_tag[1]),
    .xf_block   (xf_block[1]),
    .xf_data    (xf_data[1]),
    .xf_bad     (xf_bad[1]),
    .xf_side    (xf_side[1]),
    .xf_ready   (xf_ready[1]),
    .ks_ready   (ks_ready[1]),
    .hash_busy  (hash_busy[1]),
    .xo_valid   (xo_valid[1]),
    .xo_tag     (xo_tag[1]),
    .xo_block   (xo_block[1]),
    .xo_data    (xo_data[1]),
    .xo_noc_id  (xo_noc_id[1]),
    .xo_side    (xo_side[1]),
    .bq_valid   (bq_valid[1]),
    .bq_tag     (bq_tag),
    .bq_error   (bq_error),
    .res_valid  (res_valid[1]),
    .res_ready  (res_ready[1]),
    .res_pad    (res_pad[1]),
    .res_fold   (res_fold[1]),
    .res_b      (res_b[1]),
    .res_error  (res_error[1]),
    .res_tensor (res_tensor[1]),
    .res_noc_id (res_noc_id[1]),
    .res_value  (res_value[1]),
    .tag_free   (tag_free[1])
  );

  mee_slice u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[119:88]),
    .scan_out   (scan_out[119:88]),
    .rq_valid   (rq_valid[2]),
    .rq_tag     (rq_tag),
    .rq_kind    (rq_kind),
    .rq_slot    (rq_slot),
    .rq_tensor  (rq_tensor),
    .rq_addr    (rq_addr),
    .rq_version (rq_version),
    .rq_next    (rq_next),
    .rq_noc_id  (rq_noc_id),
    .rq_fold    (rq_fold),
    .rk_valid   (rk_valid),
    .rk_slot    (key_slot),
    .rk_round   (rk_round),
    .rk_data    (rk_data),
    .xf_valid   (xf_valid[2]),
    .xf_tag     (xf_tag[2]),
    .xf_block   (xf_block[2]),
    .xf_data    (xf_data[2]),
    .xf_bad     (xf_bad[2]),
    .xf_side    (xf_side[2]),
    .xf_ready   (xf_ready[2]),
    .ks_ready   (ks_ready[2]),
    .hash_busy  (hash_busy[2]),
    .xo_valid   (xo_valid[2]),
    .xo_tag     (xo_tag[2]),
    .xo_block   (xo_block[2]),
    .xo_data    (xo_data[2]),
    .xo_noc_id  (xo_noc_id[2]),
    .xo_side    (xo_side[2]),
    .bq_valid   (bq_valid[2]),
    .bq_tag     (bq_tag),
    .bq_error   (bq_error),
    .res_valid  (res_valid[2]),
    .res_ready  (res_ready[2]),
    .res_pad    (res_pad[2]),
    .res_fold   (res_fold[2]),
    .res_b      (res_b[2]),
    .res_error  (res_error[2]),
    .res_tensor (res_tensor[2]),
    .res_noc_id (res_noc_id[2]),
    .res_value  (res_value[2]),
    .tag_free   (tag_free[2])
  );

  mee_slice u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (slice_reset_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[151:120]),
    .scan_out   (scan_out[151:120]),
    .rq_valid   (rq_valid[3]),
    .rq_tag     (rq_tag),
    .rq_kind    (rq_kind),
    .rq_slot    (rq_slot),
    .rq_tensor  (rq_tensor),
    .rq_addr    (rq_addr),
    .rq_version (rq_version),
    .rq_next    (rq_next),
    .rq_noc_id  (rq_noc_id),
    .rq_fold    (rq_fold),
    .rk_valid   (rk_valid),
    .rk_slot    (key_slot),
    .rk_round   (rk_round),
    .rk_data    (rk_data),
    .xf_valid   (xf_valid[3]),
    .xf_tag     (xf_tag[3]),
    .xf_block   (xf_block[3]),
    .xf_data    (xf_data[3]),
    .xf_bad     (xf_bad[3]),
    .xf_side    (xf_side[3]),
    .xf_ready   (xf_ready[3]),
    .ks_ready   (ks_ready[3]),
    .hash_busy  (hash_busy[3]),
    .xo_valid   (xo_valid[3]),
    .xo_tag     (xo_tag[3]),
    .xo_block   (xo_block[3]),
    .xo_data    (xo_data[3]),
    .xo_noc_id  (xo_noc_id[3]),
    .xo_side    (xo_side[3]),
    .bq_valid   (bq_valid[3]),
    .bq_tag     (bq_tag),
    .bq_error   (bq_error),
    .res_valid  (res_valid[3]),
    .res_ready  (res_ready[3]),
    .res_pad    (res_pad[3]),
    .res_fold   (res_fold[3]),
    .res_b      (res_b[3]),
    .res_error  (res_error[3]),
    .res_tensor (res_tensor[3]),
    .res_noc_id (res_noc_id[3]),
    .res_value  (res_value[3]),
    .tag_free   (tag_free[3])
  );

endmodule

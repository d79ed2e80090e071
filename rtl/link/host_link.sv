// Host LVDS link of the slice, two sides of five lanes each way with their core-side staging.
module host_link
  import slice_pkg::*;
  import link_code_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             arst_n,

  // PINS
  input  logic             l_rx_clk,
  input  logic [4:0]       l_rxd,
  output logic             l_tx_clk,
  output logic [4:0]       l_txd,
  input  logic             r_rx_clk,
  input  logic [4:0]       r_rxd,
  output logic             r_tx_clk,
  output logic [4:0]       r_txd,

  // PER PORT, CORE CLOCK
  output logic [3:0]       wr_valid,
  input  logic [3:0]       wr_ready,
  output wr_t [3:0]        wr,
  output logic [3:0]       qpcmd_valid,
  input  logic [3:0]       qpcmd_ready,
  output qpcmd_t [3:0]     qpcmd,
  input  logic [3:0]       grant_valid,
  output logic [3:0]       grant_ready,
  input  grant_t [3:0]     grant,
  input  logic [3:0]       hev_valid,
  output logic [3:0]       hev_ready,
  input  hostev_t [3:0]    hev,
  input  grant_count_t [3:0] hev_tag,       // grants decided before the record
  output logic [3:0]       stage_free,      // staging credit back to the engine
  output logic [3:0][7:0]  stage_free_words,
  input  logic [3:0][63:0] fwd_data,
  input  logic [3:0][7:0]  fwd_keep,
  input  logic [3:0]       fwd_sop,
  input  logic [3:0]       fwd_eop,
  input  logic [3:0]       fwd_valid,
  output logic [3:0]       fwd_ready,
  output logic [3:0][63:0] new_data,
  output logic [3:0][7:0]  new_keep,
  output logic [3:0]       new_sop,
  output logic [3:0]       new_eop,
  output logic [3:0]       new_valid,
  input  logic [3:0]       new_ready,
  output grant_t [3:0]     new_tag,
  output logic [3:0][15:0] new_sum,
  output logic [3:0]       new_avail,
  input  logic [3:0]       link_down,

  // STATUS
  output logic [1:0]       sublink_up,
  output logic [15:0]      link_events
);

  logic [1:0] rx_clk_pin, tx_clk_pin;
  logic [1:0][LANES-1:0] rxd_pins, txd_pins;

  assign rx_clk_pin = {r_rx_clk, l_rx_clk};
  assign rxd_pins   = {r_rxd, l_rxd};
  assign l_tx_clk   = tx_clk_pin[0];
  assign r_tx_clk   = tx_clk_pin[1];
  assign l_txd      = txd_pins[0];
  assign r_txd      = txd_pins[1];

  logic [1:0] side_up, side_up_last;
  logic [1:0][2:0] side_events;
  logic [1:0] refused, frame_dropped, event_dropped;

  // RESET COPIES
  // The core reset reaches each load group through a register of its own:
  // per side one for the receive half and one for the transmit half, and
  // one per port for its staging. Every copy is asserted with rst and
  // released a cycle after it, so the whole unit leaves reset together and
  // every ready stays low for that extra cycle.
  logic [7:0] reset_copy;
  logic [1:0] rx_rst, tx_rst;
  logic [3:0] port_rst;

  // keep stops synthesis from merging the copies back into one register
  for (genvar g = 0; g < 8; g++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) reset_copy[g] <= 1'b1;
      else     reset_copy[g] <= 1'b0;
  end

  assign {port_rst, tx_rst, rx_rst} = reset_copy;

  for (genvar s = 0; s < 2; s++) begin : g_side
    localparam int P0 = 2 * s;

    // LINK CLOCK DOMAIN AND CROSSINGS
    logic         rx_valid, rx_take, rx_flushed;
    logic [66:0]  rx_word;
    logic         record_push, record_ready;
    host_record_t record;
    logic         rxf_push, rxf_ready;
    logic [14:0]  rxf;
    logic         bulk_push, bulk_ready;
    logic [63:0]  bulk;
    logic [1:0]      command_push, command_full, command_valid, command_pop;
    logic            command_busy;
    command_t        command_record;
    command_t [1:0]  command_head;
    logic [1:0]      command_credit_valid, command_credit_taken;
    logic [1:0][7:0] command_credit_count;

    link_side #(.SIDE(1'(s))) u_side (
      .arst_n               (arst_n),
      .core_clk             (clk),
      .core_rst             (rx_rst[s]),
      .core_tx_rst          (tx_rst[s]),
      .retrain              (rst),
      .rx_clk_pin           (rx_clk_pin[s]),
      .rxd                  (rxd_pins[s]),
      .tx_clk_pin           (tx_clk_pin[s]),
      .txd                  (txd_pins[s]),
      .rx_valid             (rx_valid),
      .rx_word              (rx_word),
      .rx_take              (rx_take),
      .rx_flushed           (rx_flushed),
      .command_push         (command_push),
      .command_record       (command_record),
      .command_full         (command_full),
      .command_busy         (command_busy),
      .command_valid        (command_valid),
      .command_head         (command_head),
      .command_pop          (command_pop),
      .command_credit_valid (command_credit_valid),
      .command_credit_count (command_credit_count),
      .command_credit_taken (command_credit_taken),
      .record_push          (record_push),
      .record               (record),
      .record_ready         (record_ready),
      .rxf_push             (rxf_push),
      .rxf                  (rxf),
      .rxf_ready            (rxf_ready),
      .bulk_push            (bulk_push),
      .bulk                 (bulk),
      .bulk_ready           (bulk_ready),
      .up_core              (side_up[s]),
      .events_core          (side_events[s])
    );

    logic up_last;

    always_ff @(posedge clk or posedge tx_rst[s])
      if (tx_rst[s]) up_last <= 1'b0;
      else           up_last <= side_up[s];

    assign side_up_last[s] = up_last;

    // FRAMES FROM THE HOST
    logic [1:0]   credit_add;
    logic [15:0]  credit_amount;
    logic [1:0]   open_known, open_valid, payload_write, commit, payload_error;
    grant_t [1:0] open_head;
    logic [6:0]   payload_index;
    logic [63:0]  payload_data;
    qp_t          payload_error_qp;
    logic         bad_frame;

    link_core_rx #(.SIDE(1'(s))) u_core_rx (
      .clk              (clk),
      .rst              (rx_rst[s]),
      .rx_valid         (rx_valid),
      .rx_word          (rx_word),
      .rx_take          (rx_take),
      .rx_flushed       (rx_flushed),
      .command_push     (command_push),
      .command_record   (command_record),
      .command_full     (command_full),
      .command_busy     (command_busy),
      .credit_add       (credit_add),
      .credit_amount    (credit_amount),
      .open_known       (open_known),
      .open_valid       (open_valid),
      .open_head        (open_head),
      .payload_write    (payload_write),
      .payload_index    (payload_index),
      .payload_data     (payload_data),
      .commit           (commit),
      .payload_error    (payload_error),
      .payload_error_qp (payload_error_qp),
      .bad_frame        (bad_frame)
    );

    // PER PORT
    logic [1:0]   grant_out_valid, grant_out_ready;
    grant_t [1:0] grant_out;
    grant_count_t [1:0] grant_sent;
    logic         resend;

    assign resend = side_up[s] && !side_up_last[s];

    for (genvar i = 0; i < 2; i++) begin : g_port
      // COMMAND QUEUE
      // The queue sits in the side's word buffer RAM, and its head goes to
      // the engine as a QP command or a work request.
      assign command_pop[i]    = command_valid[i] && (command_head[i].is_qpcmd ? qpcmd_ready[P0+i] : wr_ready[P0+i]);
      assign wr_valid[P0+i]    = command_valid[i] && !command_head[i].is_qpcmd;
      assign qpcmd_valid[P0+i] = command_valid[i] && command_head[i].is_qpcmd;
      assign wr[P0+i]          = wr_t'(command_head[i].fields);
      assign qpcmd[P0+i]       = qpcmd_t'(command_head[i].fields);

      link_staging u_staging (
        .clk             (clk),
        .rst             (port_rst[P0+i]),
        .side_up         (side_up[s]),
        .resend          (resend),
        .grant_valid     (grant_valid[P0+i]),
        .grant_ready     (grant_ready[P0+i]),
        .grant           (grant[P0+i]),
        .grant_out_valid (grant_out_valid[i]),
        .grant_out_ready (grant_out_ready[i]),
        .grant_out       (grant_out[i]),
        .sent            (grant_sent[i]),
        .open_known      (open_known[i]),
        .open_valid      (open_valid[i]),
        .open_head       (open_head[i]),
        .payload_write   (payload_write[i]),
        .payload_index   (payload_index),
        .payload_data    (payload_data),
        .commit          (commit[i]),
        .new_data        (new_data[P0+i]),
        .new_keep        (new_keep[P0+i]),
        .new_sop         (new_sop[P0+i]),
        .new_eop         (new_eop[P0+i]),
        .new_valid       (new_valid[P0+i]),
        .new_ready       (new_ready[P0+i]),
        .new_tag         (new_tag[P0+i]),
        .new_sum         (new_sum[P0+i]),
        .new_avail       (new_avail[P0+i]),
        .free_valid      (stage_free[P0+i]),
        .free_words      (stage_free_words[P0+i])
      );
    end

    // FRAMES TOWARD THE HOST
    link_core_tx u_core_tx (
      .clk              (clk),
      .rst              (tx_rst[s]),
      .side_up          (side_up[s]),
      .grant_valid      (grant_out_valid),
      .grant_ready      (grant_out_ready),
      .grant            (grant_out),
      .grant_sent       (grant_sent),
      .hev_valid        (hev_valid[P0 +: 2]),
      .hev_ready        (hev_ready[P0 +: 2]),
      .hev              (hev[P0 +: 2]),
      .hev_tag          (hev_tag[P0 +: 2]),
      .payload_error    (payload_error),
      .payload_error_qp (payload_error_qp),
      .command_credit_valid (command_credit_valid),
      .command_credit_count (command_credit_count),
      .command_credit_taken (command_credit_taken),
      .fwd_data         (fwd_data[P0 +: 2]),
      .fwd_keep         (fwd_keep[P0 +: 2]),
      .fwd_sop          (fwd_sop[P0 +: 2]),
      .fwd_eop          (fwd_eop[P0 +: 2]),
      .fwd_valid        (fwd_valid[P0 +: 2]),
      .fwd_ready        (fwd_ready[P0 +: 2]),
      .link_down        (link_down[P0 +: 2]),
      .credit_add       (credit_add),
      .credit_amount    (credit_amount),
      .record_push      (record_push),
      .record           (record),
      .record_ready     (record_ready),
      .rxf_push         (rxf_push),
      .rxf              (rxf),
      .rxf_ready        (rxf_ready),
      .bulk_push        (bulk_push),
      .bulk             (bulk),
      .bulk_ready       (bulk_ready),
      .frame_dropped    (frame_dropped[s]),
      .event_dropped    (event_dropped[s])
    );

    assign refused[s] = bad_frame || |payload_error;
  end

  // STATUS
  always_comb begin
    sublink_up  = side_up;
    link_events = '0;
    for (int s = 0; s < 2; s++) begin
      link_events[0 + s]  = side_up[s] && !side_up_last[s];
      link_events[2 + s]  = !side_up[s] && side_up_last[s];
      link_events[4 + s]  = side_events[s][0];
      link_events[6 + s]  = side_events[s][1];
      link_events[8 + s]  = side_events[s][2];
      link_events[10 + s] = refused[s];
      link_events[12 + s] = frame_dropped[s];
      link_events[14 + s] = event_dropped[s];
    end
  end

endmodule

// Core copy of the configuration, taken from the APB register file.
// The register file holds the data still and flips an update toggle; once the
// toggle has passed the synchronizer the whole word is taken at once and the
// toggle is returned as the acknowledge. After a core reset the copy is invalid
// and a request goes back until the next transfer lands. A take that enables a
// channel empties its ring on the next edge and leaves a restart flag that the
// scheduler clears in its next gated cycle, so neither waits for the gate.
module core_cfg_rx #(
  parameter int N_CH = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tick,

  input  logic            update,
  input  logic [21:0]     loop_in,
  input  logic [N_CH-1:0] enable_in,
  input  logic [N_CH-1:0] qam256_in,
  output logic            taken,
  output logic            request,

  output logic            cfg_valid,
  output logic [N_CH-1:0] cfg_enable,
  output logic [N_CH-1:0] cfg_qam256,
  output logic [3:0]      cfg_kp_t,
  output logic [3:0]      cfg_ki_t,
  output logic [3:0]      cfg_kp_c,
  output logic [3:0]      cfg_ki_c,
  output logic [3:0]      cfg_mu_f,
  output logic [1:0]      cfg_mu_d,

  output logic [N_CH-1:0] active,
  output logic [N_CH-1:0] flush,
  output logic [N_CH-1:0] restart,
  output logic            pending,
  output logic            any_enabled
);

  logic update_seen;
  logic [21:0] loop;
  logic [N_CH-1:0] enable_rise;

  sync_2ff u_update_sync (
    .clk (clk),
    .d   (update),
    .q   (update_seen)
  );

  assign pending = update_seen != taken;
  assign enable_rise = pending ? enable_in & ~(cfg_enable & {N_CH{cfg_valid}}) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      request <= 1'b1;
      cfg_valid <= 1'b0;
      cfg_enable <= '0;
      cfg_qam256 <= '0;
      loop <= '0;
      active <= '0;
      flush <= '0;
      restart <= '0;
    end else begin
      if (pending) begin
        taken <= update_seen;
        request <= 1'b0;
        cfg_valid <= 1'b1;
        cfg_enable <= enable_in;
        cfg_qam256 <= qam256_in;
        loop <= loop_in;
      end
      active <= cfg_enable & {N_CH{cfg_valid}};

      // ACTIVE_CORE rises on the flush edge, so every sample that software
      // sends after reading it stays in the ring.
      flush <= enable_rise;
      restart <= enable_rise | (restart & ~{N_CH{tick}});
    end
  end

  assign cfg_kp_t = loop[3:0];
  assign cfg_ki_t = loop[7:4];
  assign cfg_kp_c = loop[11:8];
  assign cfg_ki_c = loop[15:12];
  assign cfg_mu_f = loop[19:16];
  assign cfg_mu_d = loop[21:20];

  assign any_enabled = |(cfg_enable & {N_CH{cfg_valid}});

endmodule

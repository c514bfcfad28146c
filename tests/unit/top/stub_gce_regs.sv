module gce_regs
  import gce_pkg::*;
(
  input  logic              fabric_clk,
  input  logic              ahb_hresetn,
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [2:0]        ahb_hburst,
  input  logic [3:0]        ahb_hprot,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,
  output logic              irq,
  input  logic              core_clk,
  input  logic              core_rst_n,
  output logic              snap_pending,
  output logic [SNAP_W-1:0] snap_data,
  input  logic              snap_take,
  input  logic              fault_event
);

  // register file: word index = haddr[6:2]
  logic [31:0] regs [20];
  logic        write_phase;
  logic [4:0]  write_index;
  logic        commit_pending;
  logic        fault_status;
  logic        req;
  logic [SNAP_W-1:0] snapshot;
  logic        ack_sync;
  logic        need_sync;
  logic        fault_toggle_sync;
  logic        fault_toggle_seen;

  function automatic logic [31:0] reset_value(int i);
    case (i)
      3: return {5'd0, 11'd256, 5'd0, 11'd256};
      4: return {3'd0, 13'd256, 3'd0, 13'd256};
      6: return {5'd0, 9'(-128), 9'(-128), 9'(-16)};
      7: return 32'(1192);
      8: return 32'(0);
      9: return 32'(1634);
      10: return 32'(1192);
      11: return 32'(13'(-401));
      12: return 32'(13'(-832));
      13: return 32'(1192);
      14: return 32'(2066);
      15: return 32'(0);
      16: return 32'h010000;
      default: return 32'd0;
    endcase
  endfunction

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      for (int i = 0; i < 20; i++) begin
        regs[i] <= reset_value(i);
      end
      write_phase <= 1'b0;
      commit_pending <= 1'b0;
      fault_status <= 1'b0;
      req <= 1'b0;
      snapshot <= '0;
      fault_toggle_seen <= 1'b0;
    end else begin
      write_phase <= ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_hwrite;
      write_index <= ahb_haddr[6:2];
      if (fault_toggle_sync != fault_toggle_seen) begin
        fault_toggle_seen <= fault_toggle_sync;
        fault_status <= 1'b1;
      end
      if (write_phase) begin
        if (write_index == 5'd17) begin
          if (ahb_hwdata[0] && !commit_pending && !req) begin
            commit_pending <= 1'b1;
            req <= 1'b1;
            for (int i = 0; i < SNAP_WORDS; i++) begin
              snapshot[i*32 +: 32] <= regs[i + 1];
            end
          end
        end else if (write_index == 5'd18) begin
          if (ahb_hwdata[1]) begin
            fault_status <= 1'b0;
          end
        end else begin
          regs[write_index] <= ahb_hwdata;
        end
      end
      // a core reset asks again for the last committed values
      if (need_sync && !req && !ack_sync) begin
        req <= 1'b1;
        if (!commit_pending && (snapshot == '0)) begin
          for (int i = 0; i < SNAP_WORDS; i++) begin
            snapshot[i*32 +: 32] <= regs[i + 1];
          end
        end
      end
      if (req && ack_sync) begin
        req <= 1'b0;
        commit_pending <= 1'b0;
      end
    end
  end

  always_comb begin
    ahb_hrdata = 32'd0;
  end

  assign irq = fault_status && regs[19][0];

  // core side
  logic req_sync;
  logic ack;
  logic need;
  logic fault_toggle;

  gce_sync #(.STAGES(2), .WIDTH(1)) u_req_sync (.clk(core_clk), .d(req), .q(req_sync));
  gce_sync #(.STAGES(2), .WIDTH(1)) u_ack_sync (.clk(fabric_clk), .d(ack), .q(ack_sync));
  gce_sync #(.STAGES(2), .WIDTH(1)) u_need_sync (.clk(fabric_clk), .d(need), .q(need_sync));
  gce_sync #(.STAGES(2), .WIDTH(1)) u_fault_sync (.clk(fabric_clk), .d(fault_toggle), .q(fault_toggle_sync));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack <= 1'b0;
      need <= 1'b1;
      fault_toggle <= 1'b0;
    end else begin
      if (snap_take) begin
        ack <= 1'b1;
        need <= 1'b0;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
      if (fault_event) begin
        fault_toggle <= !fault_toggle;
      end
    end
  end

  assign snap_pending = req_sync && !ack;
  assign snap_data = snapshot;

endmodule

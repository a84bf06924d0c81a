// March C- memory test run at speed on a group of identical SRAM banks.
module mbist_controller #(
  parameter ADDR_WIDTH = 10,
  parameter BANKS      = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic [63:0]           bist_din,
  input  logic [BANKS*64-1:0]   bist_dout
);

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE
  } state_t;

  localparam logic [ADDR_WIDTH-1:0] LAST_ADDRESS = {ADDR_WIDTH{1'b1}};

  state_t                state;
  logic [2:0]            element;       // march element 0 to 5
  logic                  phase;         // 0 read, 1 write within an element
  logic [ADDR_WIDTH-1:0] address;
  logic [1:0]            wait_count;
  logic                  done_flag;
  logic                  fail_flag;
  logic                  check_first;
  logic                  check_second;
  logic                  expect_first;
  logic                  expect_second;

  logic                  running;
  logic                  descending;
  logic                  read_access;
  logic                  write_access;
  logic                  read_value;
  logic                  write_value;
  logic                  element_end;
  logic [2:0]            next_element;
  logic                  next_descending;
  logic                  mismatch;

  // ACCESS DECODE
  // Every read is followed by a write or an idle cycle, so the data can be
  // compared either from a read register or from the macro output directly.
  assign running         = (state == RUN);
  assign descending      = (element >= 3'd3);
  assign read_access     = running && (element != 3'd0) && !phase;
  assign write_access    = running && ((element == 3'd0) || (phase && (element != 3'd5)));
  assign read_value      = (element == 3'd2) || (element == 3'd4);
  assign write_value     = (element == 3'd1) || (element == 3'd3);
  assign element_end     = descending ? (address == '0) : (address == LAST_ADDRESS);
  assign next_element    = element + 3'd1;
  assign next_descending = (next_element >= 3'd3);

  assign bist_men  = read_access || write_access;
  assign bist_ren  = read_access;
  assign bist_wen  = write_access;
  assign bist_addr = address;
  assign bist_din  = {64{write_value}};

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      element    <= 3'd0;
      phase      <= 1'b0;
      address    <= '0;
      wait_count <= 2'd0;
      bist_en    <= 1'b0;
      done_flag  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= ENTER;
            bist_en    <= 1'b1;
            done_flag  <= 1'b0;
            element    <= 3'd0;
            phase      <= 1'b0;
            address    <= '0;
            wait_count <= 2'd0;
          end
        end
        ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (element == 3'd0) begin
            if (element_end) begin
              element <= 3'd1;
              address <= '0;
            end else begin
              address <= address + 1'b1;
            end
          end else if (!phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (element_end) begin
              if (element == 3'd5) begin
                state      <= LEAVE;
                wait_count <= 2'd0;
              end else begin
                element <= next_element;
                address <= next_descending ? LAST_ADDRESS : '0;
              end
            end else if (descending) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end
        end
        LEAVE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            bist_en <= 1'b0;
          end
          if (wait_count == 2'd3) begin
            state     <= IDLE;
            done_flag <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMPARE
  // Read data is checked two edges after the macro takes the read.
  assign mismatch = (bist_dout != {(BANKS * 64){expect_second}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first   <= 1'b0;
      check_second  <= 1'b0;
      expect_first  <= 1'b0;
      expect_second <= 1'b0;
      fail_flag     <= 1'b0;
    end else begin
      check_first   <= read_access;
      check_second  <= check_first;
      expect_first  <= read_value;
      expect_second <= expect_first;
      if (start && (state == IDLE)) begin
        fail_flag <= 1'b0;
      end else if (check_second && mismatch) begin
        fail_flag <= 1'b1;
      end
    end
  end

  assign busy = (state != IDLE);
  assign done = done_flag;
  assign fail = fail_flag;

endmodule

// Testbench register map
`timescale 1ns / 1ps
package tpcc_tb_pkg;

  // Ring node
  localparam logic [7:0] NODE_ADDR = 8'h21;

  localparam int UNCLAIMED = 0;
  localparam int READ_OK = 1;
  localparam int WRITE_OK = 2;
  localparam int BUSY = 3;
  localparam int REJECTED = 4;
  localparam int LOST = -1;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_CMD = 8'h02;
  localparam logic [7:0] REG_DELAY = 8'h03;
  localparam logic [7:0] REG_CAR_FREQ = 8'h04;
  localparam logic [7:0] REG_CAR_GAIN = 8'h05;
  localparam logic [7:0] REG_DLL_GAIN = 8'h06;
  localparam logic [7:0] REG_RLS_INTERVAL = 8'h07;
  localparam logic [7:0] REG_RLS_LAMBDA = 8'h08;
  localparam logic [7:0] REG_RLS_PINIT = 8'h09;
  localparam logic [7:0] REG_CONST0 = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_FILL = 8'h21;
  localparam logic [7:0] REG_SAMPLES = 8'h22;
  localparam logic [7:0] REG_CAR_INTEG = 8'h23;
  localparam logic [7:0] REG_DLL_POS = 8'h24;
  localparam logic [7:0] REG_RLS_COUNT = 8'h25;
  localparam logic [7:0] REG_WEIGHT0 = 8'h30;

  localparam logic [31:0] ID_VALUE = 32'h5450_4343;

  // CTRL fields
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_DLL_EN = 32'h2;
  localparam logic [31:0] CTRL_CAR_EN = 32'h4;
  localparam logic [31:0] CTRL_RLS_EN = 32'h8;

  // CMD fields
  localparam logic [31:0] CMD_P_RESET = 32'h1;
  localparam logic [31:0] CMD_CLEAR = 32'h2;

  // STATUS fields
  localparam int STATUS_IN_RANGE = 0;
  localparam int STATUS_MUTED = 1;
  localparam int STATUS_PGUARD = 2;
  localparam int STATUS_RUNNING = 3;
  localparam int STATUS_DLL_STEP = 4;

  localparam int LAMBDA_MIN = 4;
  localparam int LAMBDA_MAX = 12;

  function automatic bit reg_is_config(logic [7:0] addr);
    return (addr >= REG_CTRL && addr <= REG_RLS_PINIT) || (addr >= REG_CONST0 && addr <= 8'h1F);
  endfunction

  function automatic bit reg_is_status(logic [7:0] addr);
    return (addr >= REG_STATUS && addr <= REG_RLS_COUNT) || (addr >= REG_WEIGHT0 && addr <= 8'h3F);
  endfunction

  function automatic bit reg_known(logic [7:0] addr);
    return addr == REG_ID || reg_is_config(addr) || reg_is_status(addr);
  endfunction

  function automatic bit reg_writable(logic [7:0] addr);
    return reg_is_config(addr);
  endfunction

  function automatic logic [31:0] reg_mask(logic [7:0] addr);
    if (addr >= REG_CONST0 && addr <= 8'h1F)
      return 32'h0FFF_0FFF;
    case (addr)
      REG_CTRL: return 32'h0000_000F;
      REG_CMD: return 32'h0000_0000;
      REG_DELAY: return 32'h0000_FFFF;
      REG_CAR_FREQ: return 32'hFFFF_FFFF;
      REG_CAR_GAIN: return 32'h0000_1F1F;
      REG_DLL_GAIN: return 32'h0000_1F1F;
      REG_RLS_INTERVAL: return 32'h0000_FFFF;
      REG_RLS_LAMBDA: return 32'h0000_000F;
      REG_RLS_PINIT: return 32'h0000_000F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Reset values, with RLS_INTERVAL at the minimum that the bench reads after reset
  function automatic logic [31:0] reg_reset(logic [7:0] addr, logic [31:0] min_interval);
    case (addr)
      REG_ID: return ID_VALUE;
      REG_CAR_GAIN: return 32'h0000_0C06;
      REG_DLL_GAIN: return 32'h0000_0E08;
      REG_RLS_INTERVAL: return min_interval;
      REG_RLS_LAMBDA: return 32'd7;
      default: return 32'h0;
    endcase
  endfunction

  // Value read back after a write of data
  function automatic logic [31:0] reg_after_write(logic [7:0] addr, logic [31:0] data,
                                                  logic [31:0] min_interval);
    logic [31:0] value;
    value = data & reg_mask(addr);
    if (addr == REG_RLS_INTERVAL && value < min_interval)
      value = min_interval;
    if (addr == REG_RLS_LAMBDA && value < LAMBDA_MIN)
      value = LAMBDA_MIN;
    if (addr == REG_RLS_LAMBDA && value > LAMBDA_MAX)
      value = LAMBDA_MAX;
    return value;
  endfunction

  function automatic string reg_name(logic [7:0] addr);
    if (addr >= REG_CONST0 && addr <= 8'h1F)
      return $sformatf("CONST%0d", addr - REG_CONST0);
    if (addr >= REG_WEIGHT0 && addr <= 8'h3F)
      return $sformatf("WEIGHT%0d%s", (addr - REG_WEIGHT0) / 2, addr[0] ? "Q" : "I");
    case (addr)
      REG_ID: return "ID";
      REG_CTRL: return "CTRL";
      REG_CMD: return "CMD";
      REG_DELAY: return "DELAY";
      REG_CAR_FREQ: return "CAR_FREQ";
      REG_CAR_GAIN: return "CAR_GAIN";
      REG_DLL_GAIN: return "DLL_GAIN";
      REG_RLS_INTERVAL: return "RLS_INTERVAL";
      REG_RLS_LAMBDA: return "RLS_LAMBDA";
      REG_RLS_PINIT: return "RLS_PINIT";
      REG_STATUS: return "STATUS";
      REG_FILL: return "FILL";
      REG_SAMPLES: return "SAMPLES";
      REG_CAR_INTEG: return "CAR_INTEG";
      REG_DLL_POS: return "DLL_POS";
      REG_RLS_COUNT: return "RLS_COUNT";
      default: return $sformatf("0x%02h", addr);
    endcase
  endfunction

  function automatic string status_name(int code);
    case (code)
      UNCLAIMED: return "UNCLAIMED";
      READ_OK: return "READ_OK";
      WRITE_OK: return "WRITE_OK";
      BUSY: return "BUSY";
      REJECTED: return "REJECTED";
      LOST: return "LOST";
      default: return $sformatf("0x%02h", code);
    endcase
  endfunction

endpackage

#!/usr/bin/env python3
# Bad-input test of the hand-off view check

import contextlib
import importlib.util
import io
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
NAME = "tpcc_x0"
CORNER = "ss_100C_1v60"
MODE = "func"
LIB = f"{NAME}_{CORNER}_{MODE}.lib"


def load(name):
    spec = importlib.util.spec_from_file_location(name, ROOT / "flow" / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


views = load("check_views")

LEF = """VERSION 5.8 ;
MACRO tpcc
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  10 0 10.28 2 ;
    END
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.159000 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  20 0 20.28 2 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  30 0 30.28 2 ;
    END
  END d[1]
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  98 25 100 25.3 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  5 10 95 11.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  5 20 95 21.6 ;
    END
  END VSS
  OBS
    LAYER li1 ;
     RECT  0 0 100 50 ;
    LAYER met1 ;
     RECT  0 0 100 50 ;
    LAYER met2 ;
     RECT  0 0 100 50 ;
    LAYER met3 ;
     RECT  0 0 100 50 ;
    LAYER met4 ;
     RECT  0 0 100 50 ;
  END
END tpcc
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DESIGN tpcc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -45000 -800 ) ( 45000 800 )
        + FIXED ( 50000 10800 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -45000 -800 ) ( 45000 800 )
        + FIXED ( 50000 20800 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 10140 1000 ) N ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 20140 1000 ) N ;
    - d[1] + NET d[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -1000 -140 ) ( 1000 140 )
        + PLACED ( 30140 1000 ) W ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -150 ) ( 1000 150 )
        + FIXED ( 99000 25150 ) N ;
END PINS
END DESIGN
"""

# Setup 0.30 and 0.32, hold 0.15 and 0.17 at zero transitions; clock to
# output at the load of 0.005 pin and 0.015 set_load pF: late 1.10 and 1.20,
# early 1.00 and 1.10, with the derates inside. d[1] is under a path delay
# bound and has no arc.
LIBERTY = """/* Timing model of tpcc, test views */
library (tpcc_x0_ss_100C_1v60_func) {
  comment : "";
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,1");
    index_2("0.01,0.11");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,1");
    index_2("0,1");
  }
  type (bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tpcc") {
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    bus("d") {
      bus_type : bus_2;
      direction : input;
      pin("d[0]") {
        direction : input;
        capacitance : 0.004;
        SETUP_HOLD
      }
      pin("d[1]") {
        direction : input;
        capacitance : 0.004;
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.005;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("0.90,1.90", \\
                 "1.40,2.40");
        }
        cell_fall(delay) {
          values("1.00,2.00", "1.50,2.50");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("1.00,2.00", "1.50,2.50");
        }
        cell_fall(delay) {
          values("1.10,2.10", "1.60,2.60");
        }
      }
    }
  }
}
"""

SETUP_HOLD = """timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(check) {
            values("0.30,0.40", "0.35,0.45");
          }
          fall_constraint(check) {
            values("0.32,0.42", "0.37,0.47");
          }
        }
        timing() {
          related_pin : "clk";
          timing_type : hold_rising;
          rise_constraint(check) {
            values("0.15,0.10", "0.20,0.15");
          }
          fall_constraint(check) {
            values("0.17,0.12", "0.22,0.17");
          }
        }"""

NETLIST = """module tpcc (clk,
    q,
    d);
 input clk;
 output q;
 input [1:0] d;

 wire n1;

 buf_1 u1 (.A(d[0]),
    .X(n1));
endmodule
"""

POWERED_NETLIST = NETLIST.replace("    d);", "    d,\n    VDD,\n    VSS);").replace(
    " input [1:0] d;", " input [1:0] d;\n inout VDD;\n inout VSS;")

SDC = """# written by the timer
current_design tpcc
create_clock -name clk -period 10.000000 [get_ports {clk}]
set_clock_uncertainty -setup 0.400000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r0$_DFF_P_/CLK}] [get_ports {d[0]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r0$_DFF_P_/CLK}] [get_ports {d[0]}]
set_input_delay 2.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r0$_DFF_P_/CLK}] [get_ports {d[1]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {q}]
set_max_delay -ignore_clock_latency\\
    -from [list [get_ports {d[1]}]\\
           [get_ports {clk}]] 10.000000
set_driving_cell -lib_cell buf_4 -pin {X} -input_transition_rise 0.000000 [get_ports {clk}]
set_driving_cell -lib_cell buf_4 -pin {X} -input_transition_rise 0.000000 [get_ports {d[0]}]
set_driving_cell -lib_cell buf_4 -pin {X} -input_transition_rise 0.000000 [get_ports {d[1]}]
set_load -pin_load 0.015000 [get_ports {clk}]
set_load -pin_load 0.015000 [get_ports {d[0]}]
set_load -pin_load 0.015000 [get_ports {d[1]}]
set_load -pin_load 0.015000 [get_ports {q}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_max_transition 1.500000 [current_design]
"""


def input_report(port, edge, side, through, latency, library, slack=5.0):
    mark = "^" if edge == "rise" else "v"
    check = "library setup time" if side == "max" else "library hold time"
    arrival = 3.0 + through
    return f"""Startpoint: {port} (input port clocked by clk)
Endpoint: r0$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: {side}

      Delay        Time   Description
-----------------------------------------------------------------
   0.000000    0.000000   clock clk (rise edge)
   1.000000    1.000000   clock network delay (propagated)
   2.000000    3.000000 {mark} input external delay
   0.000000    3.000000 {mark} {port} (in)
   {through:.6f}    {arrival:.6f} {mark} u1/X (buf_1)
               {arrival:.6f}   data arrival time

  10.000000   10.000000   clock clk (rise edge)
   {latency:.6f}   {10 + latency:.6f}   clock network delay (propagated)
  -0.400000   {9.6 + latency:.6f}   clock uncertainty
   0.000000   {9.6 + latency:.6f}   clock reconvergence pessimism
              {9.6 + latency:.6f} ^ r0$_DFF_P_/CLK (dff_1)
   {library:.6f}   {9.6 + latency + library:.6f}   {check}
              {9.6 + latency + library:.6f}   data required time
-----------------------------------------------------------------
              {9.6 + latency + library:.6f}   data required time
              {-arrival:.6f}   data arrival time
-----------------------------------------------------------------
               {slack:.6f}   slack (MET)

"""


def output_report(port, edge, side, arrival, slack=4.0):
    mark = "^" if edge == "rise" else "v"
    return f"""Startpoint: r1$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
Endpoint: {port} (output port clocked by clk)
Path Group: clk
Path Type: {side}

      Delay        Time   Description
-----------------------------------------------------------------
   0.000000    0.000000   clock clk (rise edge)
   0.600000    0.600000   clock network delay (propagated)
   0.000000    0.600000 ^ r1$_DFF_P_/CLK (dff_1)
   {arrival - 0.6:.6f}    {arrival:.6f} {mark} {port} (out)
               {arrival:.6f}   data arrival time

  10.000000   10.000000   clock clk (rise edge)
   1.000000   11.000000   clock network delay (propagated)
  -0.400000   10.600000   clock uncertainty
  -3.000000    7.600000   output external delay
               7.600000   data required time
-----------------------------------------------------------------
               7.600000   data required time
              {-arrival:.6f}   data arrival time
-----------------------------------------------------------------
               {slack:.6f}   slack (MET)

"""


EXCEPTION_REPORT = """Startpoint: d[1] (input port)
Endpoint: u2/A (internal path endpoint)
Path Group: path delay
Path Type: max

      Delay        Time   Description
-----------------------------------------------------------------
   0.000000    0.000000 v input external delay
   0.000000    0.000000 v d[1] (in)
   0.500000    0.500000 v u2/A (mux2_1)
               0.500000   data arrival time

  10.000000   10.000000   max_delay
   0.000000   10.000000   output external delay
              10.000000   data required time
-----------------------------------------------------------------
              10.000000   data required time
              -0.500000   data arrival time
-----------------------------------------------------------------
               9.500000   slack (MET)

"""

# Port figures of the flat timing that the model above must reproduce:
# setup = through + setup time - capture latency, hold = latency + hold time - through.
# The paths are short, so that the bound is its floor of 20 ps.
FLAT_INPUT = {("rise", "max"): (0.5, 0.5, -0.30), ("fall", "max"): (0.5, 0.5, -0.32),
              ("rise", "min"): (0.5, 0.6, 0.05), ("fall", "min"): (0.5, 0.6, 0.07)}
FLAT_OUTPUT = {("rise", "max"): 1.10, ("fall", "max"): 1.20, ("rise", "min"): 1.00, ("fall", "min"): 1.10}

# The top's bound on d[1]: 10 ns less the internal 0.5 ns of its path
EXCEPTIONS = """.. Path delay bounds of tpcc's exception ports, test views

.. csv-table:: Path delay bounds of stepping X0
   :header: "Mode", "Corner", "Port", "Bound (ns)", "Internal delay (ns)", "Top budget (ns)"

   func, ss_100C_1v60, d[1], 10.000, 0.500, 9.500
"""


def flat_text(input_changes=None, output_changes=None, slack_shift=0.0, unannotated=0):
    input_changes = input_changes or {}
    output_changes = output_changes or {}
    lines = [f"@@ unannotated {unannotated}", "@@ worst max 4.0", "@@ worst min 0.1"]
    for edge in ("rise", "fall"):
        for side in ("max", "min"):
            through, latency, library = input_changes.get((edge, side), FLAT_INPUT[(edge, side)])
            lines.append(f"@@ port d[0] input {edge} {side}")
            lines.append(input_report("d[0]", edge, side, through, latency, library, 5.0 + slack_shift))
            lines.append(f"@@ port d[1] input {edge} {side}")
            lines.append(EXCEPTION_REPORT if side == "max" else "No paths found.\n")
            lines.append(f"@@ port q output {edge} {side}")
            lines.append(output_report("q", edge, side, output_changes.get((edge, side), FLAT_OUTPUT[(edge, side)])))
    return "\n".join(lines) + "\n"


# Paths timed with the SDC's drivers, written out with their clock paths and
# slews: the drivers add 0.1 ns at the clock port and 0.08 ns at d[0]
DRIVEN_SLEWS = {"data": 0.09, "clock": 0.10}


def driven_input_report(port, edge, side, through, latency, library):
    mark = "^" if edge == "rise" else "v"
    check = "library setup time" if side == "max" else "library hold time"
    launch_at = 1.08
    capture = 10.0 if side == "max" else 0.0
    arrival = launch_at + through
    required = capture + 0.1 + latency + library
    return f"""Startpoint: {port} (input port clocked by clk)
Endpoint: r0$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: {side}

       Slew       Delay        Time   Description
-----------------------------------------------------------------
               0.000000    0.000000   clock clk (rise edge)
               0.000000    0.000000   clock source latency
   {DRIVEN_SLEWS['clock']:.6f}    0.100000    0.100000 ^ clk (in)
   0.150000    0.900000    1.000000 ^ r9$_DFF_P_/CLK (dff_1)
               0.000000    1.000000 {mark} input external delay
   {DRIVEN_SLEWS['data']:.6f}    0.080000    {launch_at:.6f} {mark} {port} (in)
   0.200000    {through:.6f}    {arrival:.6f} {mark} u1/X (buf_1)
                           {arrival:.6f}   data arrival time

               {capture:.6f}   {capture:.6f}   clock clk (rise edge)
               0.000000   {capture:.6f}   clock source latency
   {DRIVEN_SLEWS['clock']:.6f}    0.100000   {capture + 0.1:.6f} ^ clk (in)
   0.150000    {latency:.6f}   {capture + 0.1 + latency:.6f} ^ r0$_DFF_P_/CLK (dff_1)
               {library:.6f}   {required:.6f}   {check}
                           {required:.6f}   data required time
-----------------------------------------------------------------
                           {required:.6f}   data required time
                           {-arrival:.6f}   data arrival time
-----------------------------------------------------------------
                            5.000000   slack (MET)

"""


def driven_output_report(port, edge, side, delay):
    mark = "^" if edge == "rise" else "v"
    arrival = delay + 0.1
    return f"""Startpoint: r1$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
Endpoint: {port} (output port clocked by clk)
Path Group: clk
Path Type: {side}

       Slew       Delay        Time   Description
-----------------------------------------------------------------
               0.000000    0.000000   clock clk (rise edge)
               0.000000    0.000000   clock source latency
   {DRIVEN_SLEWS['clock']:.6f}    0.100000    0.100000 ^ clk (in)
   0.150000    0.500000    0.600000 ^ r1$_DFF_P_/CLK (dff_1)
   0.200000    {arrival - 0.6:.6f}    {arrival:.6f} {mark} {port} (out)
                           {arrival:.6f}   data arrival time

              10.000000   10.000000   clock clk (rise edge)
              -3.000000    7.000000   output external delay
                            7.000000   data required time
-----------------------------------------------------------------
                            7.000000   data required time
                           {-arrival:.6f}   data arrival time
-----------------------------------------------------------------
                            4.000000   slack (MET)

"""


def driven_text(shift=None):
    """Driven paths that give the model's own figures at the slews above, one of them moved by shift."""
    library = views.read_liberty(LIBERTY.replace("SETUP_HOLD", SETUP_HOLD))
    slews = {}
    for edge in ("rise", "fall"):
        slews[("d[0]", "clk", "setup", edge)] = slews[("d[0]", "clk", "hold", edge)] = \
            (DRIVEN_SLEWS["data"], DRIVEN_SLEWS["clock"])
        for figure in ("output_late", "output_early"):
            slews[("q", "clk", figure, edge)] = (0.0, DRIVEN_SLEWS["clock"])
    model = views.driven_model_figures(library, views.liberty_cell(library, "tpcc"), {"clk": 0.015, "d[0]": 0.015,
                                                                                      "d[1]": 0.015, "q": 0.015}, slews)
    model = {key: value + (shift[1] if shift and key == shift[0] else 0.0) for key, value in model.items()}
    lines = ["@@ unannotated 0"]
    for edge in ("rise", "fall"):
        for side in ("max", "min"):
            latency, library_time = 0.5, (-0.30 if side == "max" else 0.05)
            if side == "max":
                through = model[("d[0]", "clk", "setup", edge)] + library_time + latency
            else:
                through = latency + library_time - model[("d[0]", "clk", "hold", edge)]
            lines.append(f"@@ port d[0] input {edge} {side} clk")
            lines.append(driven_input_report("d[0]", edge, side, through, latency, library_time))
            lines.append(f"@@ port d[1] input {edge} {side} clk")
            lines.append(EXCEPTION_REPORT if side == "max" else "No paths found.\n")
            figure = "output_late" if side == "max" else "output_early"
            lines.append(f"@@ port q output {edge} {side} clk")
            lines.append(driven_output_report("q", edge, side, model[("q", "clk", figure, edge)]))
    return "\n".join(lines) + "\n"


SDC_LOG = """[WARNING STA-1140] sram.lib: a library named sram_lib was read before.
handoff_check_flat: reading tpcc_x0_func.sdc
handoff_check_flat: constraints read
handoff_check_flat: wrote alone.txt
"""

TOP_LOG = """[INFO ODB-0227] LEF file: tpcc_x0.lef, created 1 library cells
Startpoint: d[0] (input port clocked by clk)
handoff_check_top: linked tpcc_top with 1 cells
"""


def write_views(folder, changes):
    files = {
        f"{NAME}.lef": LEF, "final.def": DEF, LIB: LIBERTY.replace("SETUP_HOLD", SETUP_HOLD),
        f"{NAME}.v": NETLIST, f"{NAME}.pg.v": POWERED_NETLIST, f"{NAME}_{MODE}.sdc": SDC,
        f"{NAME}_exceptions.rst": EXCEPTIONS,
    }
    for file, (old, new) in changes.items():
        if old not in files[file]:
            raise AssertionError(f"test fault: {old!r} is not in {file}")
        files[file] = files[file].replace(old, new, 1)
    folder.mkdir(parents=True, exist_ok=True)
    for file, text in files.items():
        (folder / file).write_text(text)


def without_section(text, header):
    """The timer's report less one port section."""
    kept, skipping = [], False
    for line in text.splitlines():
        if line.startswith("@@ "):
            skipping = line == header
        if not skipping:
            kept.append(line)
    if len(kept) == len(text.splitlines()):
        raise AssertionError(f"test fault: no section {header}")
    return "\n".join(kept) + "\n"


def run(folder, changes=None, flat=None, top=TOP_LOG, alone=None, alone_log=SDC_LOG, corners=(CORNER,), modes=(MODE,),
        driven=None, driven_cover=((MODE,), (CORNER,))):
    """Every judgement of the check on one set of views; returns the failed check names.

    driven_cover gives the modes and corners that the driven comparison must
    cover; only mode func at the slow corner is compared.
    """
    write_views(folder, changes or {})
    findings = views.Findings()
    try:
        read = views.check_files(findings, NAME, folder, folder / "final.def", list(corners), list(modes))
        views.judge_top(findings, f"top/{MODE}/{CORNER}", 0, top, folder / "top.log")
        timed = flat if flat is not None else flat_text()
        for check, share, floor in ((f"timing/{MODE}/{CORNER}", views.TOLERANCE_SHARE, views.TOLERANCE_NS),
                                    (f"model/{MODE}/{CORNER}", 0.0, views.MODEL_TOLERANCE_NS)):
            views.judge_timing(findings, check, read["libraries"][(MODE, CORNER)], read["sdcs"][MODE], timed,
                               folder / "flat.txt", folder / f"{check.replace('/', '_')}.txt", share, floor)
        views.judge_driven(findings, f"driven/{MODE}/{CORNER}", read["libraries"][(MODE, CORNER)],
                           read["sdcs"][MODE], driven if driven is not None else driven_text(),
                           folder / "driven.txt", folder / "driven_table.txt", views.TOLERANCE_SHARE,
                           views.TOLERANCE_NS)
        views.judge_driven_cover(findings, *driven_cover, {(MODE, CORNER)})
        table = views.read_exceptions(folder / f"{NAME}_exceptions.rst")
        views.judge_exceptions(findings, f"exceptions/{MODE}/{CORNER}", MODE, CORNER, table, timed, folder / "flat.txt",
                               views.TOLERANCE_SHARE, views.TOLERANCE_NS)
        views.judge_sdc(findings, MODE, CORNER, flat_text(), alone if alone is not None else flat_text(),
                        alone_log, folder / "alone.txt")
    except (OSError, views.ViewError, ValueError, KeyError, IndexError) as error:
        findings.check("run", False, f"{type(error).__name__}: {error}")
    return findings.failed


BAD_INPUTS = [
    ("a LEF pin with the wrong direction", "ports/LEF",
     {"changes": {f"{NAME}.lef": ("  PIN d[1]\n    DIRECTION INPUT", "  PIN d[1]\n    DIRECTION OUTPUT")}}),
    ("a LEF size off the die", "outline", {"changes": {f"{NAME}.lef": ("SIZE 100 BY 50", "SIZE 100.46 BY 50")}}),
    ("a DEF die larger than the LEF", "outline", {"changes": {"final.def": ("( 100000 50000 )", "( 100000 52720 )")}}),
    ("a LEF pin moved off its DEF shape", "pins/DEF",
     {"changes": {f"{NAME}.lef": ("RECT  98 25 100 25.3", "RECT  98 25.34 100 25.64")}}),
    ("a rotated DEF pin taken unrotated", "pins/DEF",
     {"changes": {"final.def": ("+ PLACED ( 30140 1000 ) W", "+ PLACED ( 30140 1000 ) N")}}),
    ("an obstruction on met5", "obstructions",
     {"changes": {f"{NAME}.lef": ("    LAYER met4 ;", "    LAYER met5 ;\n     RECT  0 0 100 50 ;\n    LAYER met4 ;")}}),
    ("no obstruction on met3", "obstructions",
     {"changes": {f"{NAME}.lef": ("    LAYER met3 ;\n     RECT  0 0 100 50 ;\n", "")}}),
    ("a supply pin missing from the LEF", "supplies/LEF",
     {"changes": {f"{NAME}.lef": ("  PIN VSS\n    DIRECTION INOUT ;\n    USE GROUND ;", "  PIN VSS\n    DIRECTION INOUT ;\n    USE SIGNAL ;")}}),
    ("a supply strap below met5", "supplies/LEF",
     {"changes": {f"{NAME}.lef": ("      LAYER met5 ;\n        RECT  5 20 95 21.6", "      LAYER met4 ;\n        RECT  5 20 95 21.6"),
                  "final.def": ("+ LAYER met5 ( -45000 -800 ) ( 45000 800 )\n        + FIXED ( 50000 20800 )",
                                "+ LAYER met4 ( -45000 -800 ) ( 45000 800 )\n        + FIXED ( 50000 20800 )")}}),
    ("a Liberty bus one bit wider", f"ports/Liberty {CORNER} {MODE}",
     {"changes": {LIB: ("bit_width : 2;\n    bit_from : 1;", "bit_width : 3;\n    bit_from : 2;")}}),
    ("a Liberty output turned into an input", f"ports/Liberty {CORNER} {MODE}",
     {"changes": {LIB: ("pin(\"q\") {\n      direction : output;", "pin(\"q\") {\n      direction : input;")}}),
    ("a Liberty view without its ground pin", f"supplies/Liberty {CORNER} {MODE}",
     {"changes": {LIB: ("pg_pin(\"VSS\") {\n      pg_type : primary_ground;\n    }", "")}}),
    ("a netlist bus with another range", "ports/LEF", {"changes": {f"{NAME}.v": (" input [1:0] d;", " input [2:1] d;")}}),
    ("a powered netlist without its supplies", "supplies/powered netlist",
     {"changes": {f"{NAME}.pg.v": (" inout VSS;", "")}}),
    ("an SDC that sources sign-off's port budget procedures", f"sdc/{MODE}/alone",
     {"changes": {f"{NAME}_{MODE}.sdc": ("current_design tpcc", "current_design tpcc\nsource /opt/signoff/sdc.tcl")}}),
    ("an SDC that reads the environment", f"sdc/{MODE}/alone",
     {"changes": {f"{NAME}_{MODE}.sdc": ("-period 10.000000", "-period $::env(PERIOD)")}}),
    ("an SDC with an input delay on an output", f"ports/SDC {MODE}",
     {"changes": {f"{NAME}_{MODE}.sdc": ("set_output_delay 3.000000", "set_input_delay 3.000000")}}),
    ("an SDC that names a port twice as input and output", f"sdc/{MODE}/alone",
     {"changes": {f"{NAME}_{MODE}.sdc": ("set_max_transition", "set_output_delay 1.0 -clock [get_clocks {clk}] [get_ports {d[0]}]\nset_max_transition")}}),
    ("a clock-to-output 0.2 ns late in the model", f"timing/{MODE}/{CORNER}",
     {"changes": {LIB: ('cell_rise(delay) {\n          values("1.00,2.00"', 'cell_rise(delay) {\n          values("1.20,2.20"')}}),
    ("a clock-to-output written with the slow corner's early arc", f"model/{MODE}/{CORNER}",
     {"changes": {LIB: ('values("0.90,1.90", \\\n                 "1.40,2.40")', 'values("1.30,2.30", "1.80,2.80")')}}),
    ("a setup arc 0.1 ns short", f"model/{MODE}/{CORNER}",
     {"changes": {LIB: ('values("0.30,0.40"', 'values("0.20,0.40"')}}),
    ("a hold arc 0.1 ns long", f"model/{MODE}/{CORNER}",
     {"changes": {LIB: ('values("0.17,0.12"', 'values("0.27,0.12"')}}),
    ("a model with the clock driver's 25 ps in its arcs", f"model/{MODE}/{CORNER}",
     {"changes": {LIB: ('cell_rise(delay) {\n          values("1.00,2.00"', 'cell_rise(delay) {\n          values("1.025,2.025"')}}),
    ("a model without the hold arc of a port", f"timing/{MODE}/{CORNER}",
     {"changes": {LIB: ("timing_type : hold_rising;", "timing_type : removal_rising;")}}),
    ("flat timing with a clock-to-output 0.1 ns later than the model's", f"timing/{MODE}/{CORNER}",
     {"flat": flat_text(output_changes={("rise", "max"): 1.10 + 0.1})}),
    ("a setup arc 30 ps optimistic on one port", f"timing/{MODE}/{CORNER}",
     {"changes": {LIB: ('values("0.30,0.40"', 'values("0.27,0.40"')}}),
    ("a late clock-to-output 30 ps early on one port", f"timing/{MODE}/{CORNER}",
     {"changes": {LIB: ('cell_rise(delay) {\n          values("1.00,2.00", "1.50,2.50")',
                        'cell_rise(delay) {\n          values("0.97,1.97", "1.47,2.47")')}}),
    ("a hold arc 30 ps pessimistic on one port", f"timing/{MODE}/{CORNER}",
     {"changes": {LIB: ('values("0.15,0.10"', 'values("0.18,0.10"')}}),
    ("flat timing 30 ps slower to an output than the model's late arc", f"timing/{MODE}/{CORNER}",
     {"flat": flat_text(output_changes={("fall", "max"): 1.20 + 0.03})}),
    ("an arc on a port under a path delay bound", f"timing/{MODE}/{CORNER}",
     {"changes": {LIB: ('      pin("d[1]") {\n        direction : input;\n        capacitance : 0.004;\n',
                        '      pin("d[1]") {\n        direction : input;\n        capacitance : 0.004;\n        '
                        + SETUP_HOLD + "\n")}}),
    ("an exception bound that leaves the top 30 ps too much", f"exceptions/{MODE}/{CORNER}",
     {"changes": {f"{NAME}_exceptions.rst": ("d[1], 10.000, 0.500, 9.500", "d[1], 10.000, 0.470, 9.530")}}),
    ("an exception bound with a budget that does not add up", f"exceptions/{MODE}/{CORNER}",
     {"changes": {f"{NAME}_exceptions.rst": ("d[1], 10.000, 0.500, 9.500", "d[1], 10.000, 0.500, 9.600")}}),
    ("an exception table without the port", f"exceptions/{MODE}/{CORNER}",
     {"changes": {f"{NAME}_exceptions.rst": ("   func, ss_100C_1v60, d[1], 10.000, 0.500, 9.500\n",
                                             "   func, ss_100C_1v60, d[0], 10.000, 0.500, 9.500\n")}}),
    ("an exception table without its header", "run",
     {"changes": {f"{NAME}_exceptions.rst": (":header:", ":widths:")}}),
    ("driven paths that lose the clock port's slew", f"driven/{MODE}/{CORNER}",
     {"driven": driven_text().replace(f"   {DRIVEN_SLEWS['clock']:.6f}    0.100000    0.100000 ^ clk (in)",
                                      "               0.100000    0.100000 ^ clk (in)")}),
    ("a driven hold figure 30 ps optimistic", f"driven/{MODE}/{CORNER}",
     {"driven": driven_text(shift=(("d[0]", "clk", "hold", "rise"), 0.03))}),
    ("a driven setup figure 30 ps optimistic", f"driven/{MODE}/{CORNER}",
     {"driven": driven_text(shift=(("d[0]", "clk", "setup", "fall"), 0.03))}),
    ("a driven late output 30 ps after the model's", f"driven/{MODE}/{CORNER}",
     {"driven": driven_text(shift=(("q", "clk", "output_late", "fall"), 0.03))}),
    ("a driven early output 30 ps before the model's", f"driven/{MODE}/{CORNER}",
     {"driven": driven_text(shift=(("q", "clk", "output_early", "rise"), -0.03))}),
    ("a driven report without the section of a port", f"driven/{MODE}/{CORNER}",
     {"driven": without_section(driven_text(), "@@ port q output fall max clk")}),
    ("a driven report without any port section", f"driven/{MODE}/{CORNER}", {"driven": "@@ unannotated 0\n"}),
    ("a driven report without parasitics on a loaded driver", f"driven/{MODE}/{CORNER}",
     {"driven": driven_text().replace("@@ unannotated 0", "@@ unannotated 2")}),
    ("no driven comparison at the fast corner", "driven/func/ff_n40C_1v95",
     {"driven_cover": ((MODE,), (CORNER, "ff_n40C_1v95"))}),
    ("no driven comparison in mode shift", "driven/shift/ss_100C_1v60",
     {"driven_cover": ((MODE, "shift"), (CORNER,))}),
    ("views that lack the models of mode shift", "views/shift/ss_100C_1v60", {"modes": (MODE, "shift")}),
    ("views that lack the models of the fast corner", f"views/{MODE}/ff_n40C_1v95",
     {"corners": (CORNER, "ff_n40C_1v95")}),
    ("flat timing without parasitics on a loaded driver", "run", {"flat": flat_text(unannotated=3)}),
    ("a top level that warns", f"top/{MODE}/{CORNER}",
     {"top": "[WARNING STA-9716] pin q of tpcc has no timing group, so no path passes it.\n" + TOP_LOG}),
    ("a top level that never links", f"top/{MODE}/{CORNER}", {"top": "[INFO ODB-0227] LEF file: tpcc_x0.lef\n"}),
    ("an SDC read back with other port slacks", f"sdc/{MODE}/{CORNER}", {"alone": flat_text(slack_shift=0.03)}),
    ("an SDC read back with a warning", f"sdc/{MODE}/{CORNER}",
     {"alone_log": SDC_LOG.replace("handoff_check_flat: constraints read",
                                   "[WARNING STA-0441] set_driving_cell: no library cell buf_4.\nhandoff_check_flat: constraints read")}),
    ("an SDC read back by a timer that stopped", "run", {"alone_log": SDC_LOG.split("handoff_check_flat: constraints")[0]}),
    ("a Liberty file with a group header lost", "run", {"changes": {LIB: ("    pin(\"q\") {", "")}}),
    ("a Liberty file cut short", "run", {"changes": {LIB: ("    }\n  }\n}\n", "    }\n")}}),
    ("an unreadable path report", "run", {"flat": flat_text().replace("data arrival time", "arrival")}),
]


def main():
    work = Path(tempfile.mkdtemp(prefix="check_views_"))
    failed = run(work / "clean")
    if failed:
        print(f"test_check_views: FAIL: the clean views fail {', '.join(failed)}")
        return 1
    print("test_check_views: the clean views pass every check")

    # The clean driven paths give every figure of the model exactly
    library = views.read_liberty((work / "clean" / LIB).read_text())
    sdc = views.read_sdc((work / "clean" / f"{NAME}_{MODE}.sdc").read_text())
    findings = views.Findings()
    with contextlib.redirect_stdout(io.StringIO()):
        rows = views.judge_driven(findings, "driven", library, sdc, driven_text(), work / "driven.txt",
                                  work / "driven_table.txt", views.TOLERANCE_SHARE, views.TOLERANCE_NS)
    worst = max(abs(row[4]) for row in rows)
    if len(rows) != 8 or findings.failed or worst > 1e-6:
        print(f"test_check_views: FAIL: the clean driven paths give {len(rows)} figures, not 8, worst {worst * 1000:.3f} ps")
        return 1
    print(f"test_check_views: the clean driven paths give 8 figures, worst {worst * 1000:.3f} ps from the model")

    passed = []
    for index, (name, expected, case) in enumerate(BAD_INPUTS):
        with contextlib.redirect_stdout(io.StringIO()):
            failed = run(work / f"bad_{index}", **case)
        if expected in failed:
            print(f"test_check_views: caught {name}: {', '.join(failed)}")
        else:
            print(f"test_check_views: MISSED {name}: expected {expected} to fail, failed {', '.join(failed) or 'nothing'}")
            passed.append(name)
    if passed:
        print(f"test_check_views: FAIL: {len(passed)} of {len(BAD_INPUTS)} bad inputs passed")
        return 1
    print(f"test_check_views: PASS: all {len(BAD_INPUTS)} bad inputs caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())

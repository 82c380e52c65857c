004 Read-register regions
=========================

The floorplan generator gained one region for the read registers of each
bank, 20 um deep along the read pins of its macro, and the run was repeated
on the netlist of run 003.

The first attempt stopped in detailed placement::

    [ERROR DPL-0036] Detailed placement failed.

The cells left over were read registers of banks 5 to 7 and repair buffers
beside them. The strips overlapped the window region in the channel between
the middle and south rows and, under bank 5, the datapath regions of the
south-east slot. The window region now keeps to the middle of the row
channels, the datapath regions stop 20 um below the middle row, and the
generator fails when two regions overlap.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - func WNS
     - -0.817 ns
     - +0.072 ns
   * - func TNS
     - -23.6 ns
     - 0.0 ns
   * - shift WNS
     - -0.359 ns
     - +2.351 ns
   * - Hold WNS, fast corner, ideal clocks
     - +0.088 ns
     - +0.090 ns
   * - Placed cells (no taps)
     -
     - 78,771, 0.903 mm2
   * - Utilization of the free area
     -
     - 46.1%
   * - Global placement overflow
     - 0.095
     - 0.097

``make ci-flow`` passed in both modes. The floorplan check passed the outline,
macros, keep-outs, pins and layers, and found one fault in the chains::

    FAIL scan: chain 2 does not reach scan_out[2] through a test_mode gate

The timing repair had rebuilt the gate of chain 2 into other cells. The
``dout1`` loads also stayed at up to 40 fF, because the placer spreads the 32
read registers of a bank along the strip without regard to which pin feeds
which register.

Fixes
-----

* The stitcher marks the ``scan_out`` gates do-not-touch.
* After global placement, ``flow/place_read_registers.tcl`` moves each read
  register under or over its own data pin, on alternate rows, before the
  chains are stitched by location.

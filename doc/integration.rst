===============================
Beverley-GCE integration notes
===============================

Beverley-GCE is delivered as one hard macro, ``gce_top``, which the
accelerator places twice. The two copies share nothing. Each takes four
decoder streams on its west edge and sends two pixel streams to the abutting
scaler on its east edge. Its ports and registers are specified in
*Beverley-GCE interface*, and its floorplan and budgets in *Beverley-GCE
specification*.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the flat layout of ``gce_top`` with its eight slots and 48 SRAMs
   * - LEF
     - the abstract of ``gce_top``, with pins, obstructions and power pins
   * - Liberty
     - timing models of ``gce_top`` at SS and FF, in functional mode
   * - Netlist
     - Verilog netlist of ``gce_top`` with the slot netlist
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes, in ps and fF

The partition database, the slot views, the slot budgets, the pin plan and
the flat timing and IR reports are handed over with them. The SRAM timing in
every view rests on typical-only SRAM models, so it is an estimate.

Outline, pins and layers
------------------------

The outline is 639.36 x 336.96 um. Decoder ports are on the west edge, pixel
outputs on the east edge, and AHB-Lite, ``irq``, both clocks, ``core_rst_n``
and scan on the north edge. The macro routes on M1 to M7 over its whole
outline, and M8 and M9 carry its power, so the chip can neither route signals
over it nor place cells inside it. Its power pins are ``VDD`` and ``VSS`` on
M9.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Shift
     - Note
   * - ``core_clk``
     - 1.125 GHz
     - 100 MHz
     - decoder and pixel streams
   * - ``fabric_clk``
     - 400 MHz
     - 100 MHz
     - AHB-Lite and ``irq``, asynchronous to ``core_clk``
   * - ``core_rst_n``
     -
     -
     - asynchronous, active low, at least 4 ``core_clk`` cycles
   * - ``ahb_hresetn``
     -
     -
     - synchronous to ``fabric_clk``, active low, at least 2 cycles

Each reset can be applied alone. A core reset loses every image in flight,
so the decoders must be reset or restarted with it, at image 0, and the
scaler must accept output blocks that are cut short. The fabric reset leaves
the traffic running.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside the macro, each way
     - Driver and load assumed
   * - ``dec*``, ``tready`` included
     - 400 ps
     - ``BUFx4_ASAP7_75t_L``, 10 fF
   * - ``rgba*``, ``tready`` included
     - 355 ps
     - ``BUFx4_ASAP7_75t_L``, 5 fF
   * - ``ahb_*``, ``irq``
     - 1,000 ps
     - ``BUFx4_ASAP7_75t_L``, 5 fF
   * - Every port in ``shift``
     - 2,000 ps
     - ``BUFx4_ASAP7_75t_L``, 5 fF

Power
-----

Static IR drop is held to 3% per rail from the M9 pins inward, 1.0% inside a
slot and 2.0% in the top. The drop in the chip's grid up to those pins is not
part of this share and must be budgeted by the chip. The power of the
workload run is in the run table in runs/.

What the chip must guarantee
----------------------------

* The decoders deliver in the order given in *Beverley-GCE interface*, section
  Delivery order. A tile belongs to one decoder, its blocks come in output
  raster order, and a decoder finishes its part of one image before it starts
  the next. A circular wait caused by a decoder that breaks this order is not
  detected.
* Software writes COMMIT before it starts the decoders of an image that needs
  a new configuration, and starts them once ``STATUS.COMMIT_PENDING`` reads 0.
  Images with different configurations do not overlap.
* The configuration obeys the geometry rules of *Beverley-GCE interface*,
  section Image geometry, including at most 64 output block columns.
* ``scan_en`` and ``test_mode`` are 0 in functional mode.

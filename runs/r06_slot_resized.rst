Slot on the resized outline
===========================

Runs: ``make flow-place-gce_slot flow-check-gce_slot`` (8 threads), three
times on the outline 146.88 x 129.6 um, as the RTL changed.

Resizing the outline alone made timing worse, because wires grew. The worst
paths then started at the ``core_rst_n`` port, whose input delay is 60% of
the period, and fanned out as a synchronous reset into every flop::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: u_pipe.u_upsample.count[2]$_SDFFE_PN0P_
       533.4  533.4 ^ input external delay
    ...
                              -82.9   slack (VIOLATED)

The slot now registers its reset port like every other input, and the top
feeds the slots one stage earlier so that the depth is unchanged (commit
b2bc96a). The colour matrix then showed again (-96.7 ps into ``sum_low``),
and was split into recode, carry-save partial products, carry-propagate add
and clamp (commit 0611cdf), one cycle more of slot latency.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old outline (c4ee6d6)
     - New outline (391b01d)
     - Reset registered (b2bc96a)
     - Matrix split (0611cdf)
   * - Starting utilization
     - 82.0% at floorplan
     - 56.2%
     - 56.2%
     - 55.3%
   * - Placed utilization
     - 84.5%
     - 58.2%
     - 58.9%
     - 56.6%
   * - WNS (ps)
     - -48.7
     - -82.9
     - -96.7
     - +16.6
   * - TNS (ps)
     - -1,288
     - -2,728
     - -5,463
     - 0
   * - SLVT share
     - 11.0%
     - 10.9%
     - 
     - 8.8%

The last column was repeated from a clean checkout of commit b387111, with
the same slack; there the slot synthesizes to 42,197 cells (8,373 flops, 266
clock gates, 10.4% SLVT) and places as 42,971.

The worst endpoints are now the output ports against their 70% budget
(``scan_out[1]`` +16.6 ps, ``seam_in_ready`` +47.5 ps), and the worst
internal path has +78 ps. Hold misses only from the scan inputs (-8.2 ps),
before any clock tree or hold repair. These are placement figures with an
ideal clock.

::

    ok: starting utilization 55.3% at floorplan (cells after scan swap plus SRAMs over core: 6544 + 3872 um2 over 18821 um2; 55.8% with taps)
    ok: chain 0: scan_in[0] to scan_out[0] through 4186 flops on core_clk
    ok: chain 1: scan_in[1] to scan_out[1] through 4187 flops on core_clk

.. image:: pictures/gce_slot_place.png

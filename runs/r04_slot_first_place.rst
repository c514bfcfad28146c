First placement of the slot
===========================

Run: ``make flow-place-gce_slot flow-check-gce_slot`` (6 threads) on the RTL
of commit c4ee6d6, outline 126.144 x 103.68 um as planned.

The slot synthesized to 44,228 cells (8,204 flops, 266 clock gates), against
the 26,000 of the plan. LANES = 2 is the only value in range that reaches 12
pixels per cycle (one lane gives at most 8, and three lanes do not divide the
8-pixel beat), so it stays. The colour matrix alone is 18 signed 13 x 10
multiplies.

::

    stage place
    core_area_um2 12898.1
    cell_area_um2 7026.4
    macro_area_um2 3872.4
    utilization_pct 84.50
    cells 46291
    slvt_pct 11.0
    wns_ps -48.7
    tns_ps -1288.0
    hold_wns_ps -8.2

    FAIL: utilization 84.5%, planned 56.0% within a point

All ten worst endpoints are in the colour matrix (``u_pipe.u_csc``): the
partial-product sum into ``sum_low`` (-48.7 ps) and the final add and clamp
into ``red_out`` (-46.6 ps). Hold misses only on scan_in to SI (-8.2 ps),
which the clock tree stage will repair.

The cells after the scan swap take 6,702 um2 and the SRAMs 3,872 um2, so 56%
starting utilization needs a core of about 18,900 um2. The outline was
therefore enlarged (record r06), and the matrix stages were split.

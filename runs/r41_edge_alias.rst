Tile-edge rendezvous: a bench run that reaches the compare's upper bits
=======================================================================

Record r38 listed a mutant of the scoreboard that survived every bench run:
the tile-edge partner compare (``partner_match`` in ``gce_scoreboard``) cut
from the image number's four bits to its low two. It took bits 2 and 3 of
that compare as unreachable from the ports, reasoning that a decoder could
offer a block of image k + 4 beside image k's waiting edge block only if
images k + 2 and k + 3 each had two free decoders. That reasoning is wrong:
the delivery order leaves free which decoder takes which tile (*Beverley-GCE
interface*, section Delivery order), so a decoder may skip images 1 to 3
altogether, and one decoder can carry the left tiles of several images in a
row. This record adds the run that reaches it. The RTL is unchanged.

The run ``edge_alias``
----------------------

Configuration: rotation 0, no mirror, grid of two tile columns by one row,
tiles 256 x 64, canvas 512 x 64, so each tile is four block columns by two
block rows and the canvas eight block columns (slots 0 to 7) by two rows.
Decoders at full rate, both outputs always ready. The tiles, in each
decoder's order:

- decoder 0: image 0's left tile from cycle 0, then the right tiles of
  images 2 and 3;
- decoder 1: image 0's right tile from cycle 4,000, then image 1's right
  tile;
- decoder 2: image 4's right tile from cycle 0;
- decoder 3: the left tiles of images 1, 2, 3 and 4.

Tiles side by side come from different decoders, each decoder keeps image
order, and none runs 16 images ahead. Image 4's block (0, 4) waits at its
fourth beat on decoder 2 from the start. When decoder 0 reaches image 0's
edge block (0, 3), whose partner is image 0's (0, 4) on the late decoder 1,
the run checks that image 4's (0, 4) is offered and waiting and that
decoder 1 has not started; it then fails if image 0's (0, 3) passes its
fourth beat before decoder 1 starts image 0's right tile. Every release is
also checked by the bench's release rule (a tile's edge block goes only
while another decoder offers its right neighbour of the same image), and
every pixel by the reference model.

Results, the top testbench on Verilator (``make bench-build``, then the
binary with ``+test=edge_alias``):

- RTL of commit cd30241: ``BENCH PASS``; image 0's (0, 3) waits 2,809
  cycles beside image 4's (0, 4) and goes at cycle 4,001, once decoder 1
  offers image 0's (0, 4); 5 images, 163,840 pixels checked.
- The same RTL with ``req_image[e] == req_image[d]`` in ``partner_match``
  cut to ``req_image[e][1:0] == req_image[d][1:0]``, applied by hand to a
  copy: ``BENCH FAIL``; image 0's (0, 3) goes 20 cycles after its fourth
  beat is offered, and both the release rule and the run's own check
  report it.

The run is appended to the top bench's last run
(``+test=tags,alias_rows,alias_tiles,late_outside,open_order,seam_alias,entry_alias,edge_alias``),
since the top's design file already holds twelve runs. That run passes in
16 s on the RTL and fails on the mutant copy with the same two errors.
``signoff run signoff/gce_top.toml --only lock,design,bench``: bench 16 of
16 runs pass.

``signoff run signoff/gce_top.toml --only bench,coverage,mutants -j 3``
on this bench, in its own output folder (30 min): bench 16 of 16, lines
99.60%, branches 97.41%, mutants 96.7% (29 of 30; the survivor is the seam
store's skid bit of every earlier run) and control mutants 100% (20 of 20),
the figures of record r40. The sign-off's own draw does not hold the hand
mutant above.

What was not run
----------------

No layout run: the RTL and netlist are unchanged.

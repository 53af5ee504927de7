==================================================
top-route-3 to -9: top clock tree, routing and GDS
==================================================

The top's core_clk tree is a fishbone. A fixed buffer behind the clock
multiplexer feeds two roots at the west edge: one drives the trunk along the
middle of the strip, with a trunk buffer and a tap for every tile column in
the channel west of it, and the other drives the tree that the tree builder
makes for the top's own registers. Each tap drives the clock pins of its
column's south and north tiles. The trunk is routed at twice the width and
spacing. The near taps are padded with buffers until their tiles' pins arrive
with the farthest column's at the slow corner, and the register roots of
core_clk and csr_clk until their registers arrive with the tiles' registers,
at the mean of both corners. The tiles' insertion is taken from the routed
tile's clock report. The registers are balanced once on the placement and
again on the global routes, ahead of the last hold repair.

Without the fixed buffer the builder put two buffers ahead of the
multiplexer, about 120 ps, and the first fishbone, which branched off there,
would have left the tiles without test_clk in shift mode. It was never
routed.

Pin access failed first (top-route-2). The tile origins lay off the top's
tracks, so that the west pins on M4 and M6, and then the north and south pins
on M3 and M5, had no access point. The top's geometry now grows the channel
by sites until every tile's x lies on the common pitch of M3 and M5
(0.144 um), the band by rows until the south row lies on the M4 pitch, and
the strip by rows until the mirrored north row does. The channels came to
10.152 um, the bands to 3.24 um and the strip to 61.56 um.

Global routing then overflowed, and its repair added 14,147 buffers to nets
into and over the tiles, against crosstalk that no limit asks for, which left
setup at -84.7 ps (top-route-3). With those cures turned off, setup on the
global routes came to +18.8 ps (top-route-4). Hold repair on the global
routes stopped at its cap of a fifth more buffers, after setup repair had
taken out 10,716 buffers, among them hold buffers. Buffer removal is now off
at the top, and a further hold repair may add up to half again.

The extracted layout then failed hold by 11 ps at the fast corner on 3,000
ends (top-route-6). The placement estimate had taken the register tree about
30 ps slower than extraction found it, so the top's registers came early
against the tiles' and the bank inputs into the tiles failed hold. The tree
builder's rule of double width on the upper levels, which the estimate does
not see, is now left off, and the registers are balanced again on the global
routes (top-route-7).

Detailed routing left nine end-of-line markers on M4 just above tile 4, where
ten bank pins stood two tracks apart in 0.4 um. More room in the band and
further rounds on the same wires did not open them (top-route-8). With the
tiles' pins three tracks apart the top routes clean (top-route-9).

.. code-block:: text

     9 at ( 92.77 174.00 ) - ( 93.06 174.02 ): more nets than tracks
   Route finish: 0 violations after 0 further rounds

The runs are compared in the table below, with the flow's own figures after
extraction, which reads one SPEF for both corners.

.. list-table:: Top routes
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Router DRC
     - Cells
   * - top-route-3
     - global route, crosstalk cures on
     - -84.7 (global route)
     - +23.2 (global route)
     - +4.5 (global route)
     - not run
     - 52,500
   * - top-route-4
     - crosstalk cures off
     - +18.8 (global route)
     - +27.6 (global route)
     - +8.0 (global route)
     - pin access
     - 46,128
   * - top-route-6
     - tiles on the tracks
     - -6.5
     - -12.8
     - -11.0
     - 6
     - 52,009
   * - top-route-7
     - balance on global routes, no double width in the register tree
     - +27.7
     - +9.8
     - +7.5
     - 9
     - 43,322
   * - top-route-9
     - tile pins three tracks apart
     - +43.5
     - -2.2
     - +7.7
     - 0
     - 43,010

The clock figures of top-route-9 after extraction are given below. The tile
clock pins lie within 4.3 ps of each other at SS and within 21.1 ps at FF,
because the pads speed up from the slow corner to the fast one while the
trunk's wires do not. Matching the taps at the mean of both corners gave
21.8 and 17.0 ps (top-route-8), and was dropped.

.. code-block:: text

   core_clk   slow  registers  2649  min  404.5  mean  419.9  max  429.5  spread  25.0  latest  459.1 ps
   core_clk   slow  blocks        8  min  238.5  mean  241.1  max  242.8  spread   4.3  latest  259.9 ps
   core_clk   fast  blocks        8  min  144.9  mean  153.7  max  165.9  spread  21.1  latest  177.2 ps
   csr_clk    slow  registers    92  min  462.8  mean  464.4  max  467.3  spread   4.5  latest  499.7 ps

With the tile's registers at 190 to 201 ps behind its pin, core_clk reaches
its registers across the unit between 404 and 444 ps at SS (40 ps), and
csr_clk at 463 to 467 ps. The latest late arrival is 460 ps on core_clk and
500 ps on csr_clk, under the caps of 600 and 710 ps. The top holds 43,010
cells, of which 34,519 are buffers, most of them hold buffers on the spine
and the bank ports into the tiles.

The whole sign-off run of top-route-9 took 60 minutes, most of it in drc.
Timing passed in both modes at every corner, with setup +35.2 ps (func, SS)
and hold +4.0 ps (shift, SS), clock skew 52.1 ps, port skew 35.7 ps, clock
slew 23.9 ps and 102.1 mW on the compress virus, 78.7 of it in the tiles.
Five checks failed.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 63 s
   FAIL  electrical   12 of 13 items passed, 378 s
   FAIL  crossings    4 of 5 items passed, 760 s
   FAIL  drc          3 of 4 items passed, 3583 s
   rule/V6.S.1-2-3 fail 38442 of 'Min. spacing between V6 : 45nm' at (264.73, 64.26) in vce_top ...
   drop/VDD error power.sources: ['M9', 23.4, 25.0] lies on no wire of VDD
   port_buffers fail 1 ports meet logic with no buffer or pad between: test_clk
   SIGNOFF FAIL vce_top (not signed off): 24 passed; failed: structure, crossings, ir, drc, electrical

The V6 markers lie in the via stacks from the top's M2 rails to its M7
straps, which the grid builds with its default cut arrays. The bump list
that the grid step writes put each VDD source on the VSS strap and missed
the core's offset by 0.28 um, so the drop was not computed. The sources in
the sign-off configuration now stand on the straps' centre lines, read from
the routed DEF. The grid's V6 spacing, the buffer on ``test_clk`` and the
bump list of the grid step are the next changes, and need a new top layout
and a whole run. The constant AXI response bits and the shift-mode reset
entry are matters of the configuration, not of the layout.

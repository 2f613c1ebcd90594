002 Pins on the notch
=====================

The first layout at 48 sessions placed and built its clock tree, but global routing failed on the
empty notch:

::

   [INFO GRT-9011] Tightest area (159.6, 172.1) (161.9, 174.4) um: 308% of what detailed routing can fill
   [ERROR GRT-0116] Global routing finished with congestion.

The register port pins had asked for places on the notch's horizontal inner edge, but
``place_pin -force_to_die_boundary`` moves a pin to the bounding box of the die, so the 77 ``reg_*``
pins stood on the top of the box above the notch and ``clk`` and ``rst_n`` on its east side. The
router had to reach them across the notch. The pins are now placed on tracks by hand, without the
option, with their shapes inside the die.

Detailed routing then left one violation at each of the 79 pins on the notch edge:

::

   [WARNING DRT-9950] 158 violations lie between ports or fixed metal and a notch of the die, which
   counts as an obstruction (first: clk). No wire mends them.

The router takes the notch as a wide obstruction, and a pin that touches it, or stands 0.048 um from
it, breaks the 0.072 um spacing that M5 wants to wide metal. Each notch pin now stands 0.1 um inside
the edge. The two spacing violations that were left came from the stacked tag SRAMs, where the M4 wire
of a pin next to the joint ran along the other macro; stacked macros now stand 0.96 um apart.

===============================  ==========  ===========  ==========
notch pins                       overflow    DRC after    WNS at
                                 (global)    detailed     global
                                             route        route ps
===============================  ==========  ===========  ==========
on the bounding box              7,670       not routed   not timed
touching the notch edge          37          160          +2.0
0.1 um inside                    not kept    2            -15.8
0.048 um inside, tags apart      not kept    79           not kept
0.1 um inside, tags apart        84          0            +5.7
===============================  ==========  ===========  ==========

The last row is the first full layout, on the RTL of a later commit.

The pins stand 0.1 um inside the outline, so a check that holds pins to the outline needs at least
that much room at the notch edges.

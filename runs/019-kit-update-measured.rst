019 Kit update measured by layer on the signed-off layout
=========================================================

``make kit-measure ECO_THREADS=2`` on the layout that the flow rebuilt from commit e248ded's files
(the same routed database as runs 016 to 018: 81,345 placed instances, setup +7.4 ps and hold
+11.2 ps in the flow's own timing), with the kit from ``make kit``. Sixteen router sessions, 109 s
in all. The table below is ``build/measure/layers.txt`` as ``eco/measure.py`` wrote it.

What it shows:

- The capacitance that each routed layer's tables give rises by exactly that layer's factor:
  1.1200 on M2 to M5, 1.0800 on M6 and M7. M1 carries no routed wire (0.3 fF, the SPEF's
  rounding, is all that its probe reads), so its factor has nothing to act on in this layout.
- The extracted total of all signal and clock nets rises from 106,949 fF to 118,522 fF, by
  1.1082, which is the mix of the factors weighted by the old shares (M6 and M7 hold 29% of it).
- The RC tables' value per um against the extracted share per um (est/ext) lies between 0.855
  (M2) and 1.110 (M4), and is the same before and after on every layer.
- The flow's placement estimate of the same 83,090 nets against their extraction was 0.9949 and
  is 0.9933 (-0.16%); the median net moved from 0.9846 to 0.9841. The estimate keeps its ratio.

The first attempt of the table step failed on two items of its own design, not of the kit:
M1's 0.3 fF read as a rise of 1.1104, and the 95 fF that the probes leave unresolved rose by
1.1188 where the script expected it to stay. Neither is a share of an unchanged layer: M1 has no
routed length, and the rest rises with the changed tables. The check now marks a layer with no
routed length and under 1 fF as n/a, bounds the unresolved rest at 0.5% of the total, and checks
the total against the mix of the factors. Both table runs read the same sessions.

::

   Extracted capacitance by layer (fF, all signal and clock nets), from one extraction per kit and
   one with each layer's tables doubled; c/um is that share over the layer's routed length.

   layer  length um     old fF     new fF    rise  factor  old c/um  new c/um est/ext old est/ext new
   --------------------------------------------------------------------------------------------------
   M1             0        0.3        0.3     n/a   1.120
   M2         80152    17298.8    19374.7  1.1200   1.120    0.2158    0.2417       0.855       0.855
   M3        143286    21863.1    24486.6  1.1200   1.120    0.1526    0.1709       1.009       1.009
   M4        125602    21435.2    24007.5  1.1200   1.120    0.1707    0.1911       1.110       1.110
   M5         91470    14734.5    16502.6  1.1200   1.120    0.1611    0.1804       1.065       1.065
   M6        131413    22556.6    24361.2  1.0800   1.080    0.1716    0.1854       1.026       1.026
   M7         58260     8964.7     9681.9  1.0800   1.080    0.1539    0.1662       0.956       0.956
   rest                   95.4      106.8
   all       630184   106948.7   118521.6  1.1082  1.1082

   rest: the total less the layers' shares, which one probe a layer does not resolve; 'all' is set
   against the mix of the factors weighted by the old shares. n/a: no routed wire on the layer.
   est/ext: the RC tables' value per um (set_layer_rc) over the extracted share per um.

   Placement estimate of the same layout against its extraction (nets in both, fF):

   kit    nets   estimate  extracted   ratio  median
   -------------------------------------------------
   old   83090   106147.0   106692.5  0.9949  0.9846
   new   83090   117442.2   118234.8  0.9933  0.9841

   The ratio moved by -0.16% (allowed: 3.70% either way, the spread of the factors).

   PASS kit measure: 0 failure(s)

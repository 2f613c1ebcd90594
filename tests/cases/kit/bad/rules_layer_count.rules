Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 9
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.018

Metal 1 RESOVER 0
DIST count 3 width 0.018
0 0 0 0.03
0 0.036 0 0.03
0.072 0 0.072 0.03
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.018

Metal 1 OVER 0
DIST count 2 width 0.018
0.018 1e-04 2e-05 0.015
0.072 0 5e-05 0.015
END DIST

Metal 1 UNDER
WIDTH Table 1 entries:  0.018

Metal 1 UNDER 2
DIST count 2 width 0.018
0.018 9e-05 3e-05 0.015
0.072 0 6e-05 0.015
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 1
DIST count 2 width 0.018
0.018 1.1e-04 2.5e-05 0.014
0.072 0 5.5e-05 0.014
END DIST

Metal 2 OVERUNDER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 1 UNDER 3
DIST count 2 width 0.018
0.018 8e-05 4e-05 0.014
0.072 0 7e-05 0.014
END DIST

Metal 3 OVER
WIDTH Table 1 entries:  0.018

Metal 3 OVER 2
DIST count 1 width 0.018
0.018 1.2e-04 2.2e-05 0.013
END DIST

Metal 3 DIAGUNDER
WIDTH Table 1 entries:  0.018

Metal 3 DIAGUNDER 4
DIST count 2 width 0.018
0 0 2e-05 0.013
0.036 0 1e-05 0.013
END DIST

Metal 4 OVER
WIDTH Table 1 entries:  0.024

Metal 4 OVER 3
DIST count 1 width 0.024
0.024 1.3e-04 2.4e-05 0.009
END DIST

Metal 5 OVER
WIDTH Table 1 entries:  0.024

Metal 5 OVER 4
DIST count 1 width 0.024
0.024 1.3e-04 2.6e-05 0.009
END DIST

Metal 6 RESOVER
WIDTH Table 1 entries:  0.032

Metal 6 RESOVER 0
DIST count 1 width 0.032
0 0 0 0.006
END DIST

Metal 6 OVER
WIDTH Table 1 entries:  0.032

Metal 6 OVER 5
DIST count 1 width 0.032
0.032 1.4e-04 3e-05 0.006
END DIST

Metal 7 OVER
WIDTH Table 1 entries:  0.032

Metal 7 OVER 6
DIST count 2 width 0.032
0.032 1.4e-04 3.2e-05 0.006
0.128 0 8e-05 0.006
END DIST

Metal 8 OVER
WIDTH Table 1 entries:  0.04

Metal 8 OVER 7
DIST count 1 width 0.04
0.04 1.5e-04 3.5e-05 0.004
END DIST

Metal 8 UNDER
WIDTH Table 0 entries: 

Metal 8 DIAGUNDER
WIDTH Table 0 entries: 
END DensityModel 0

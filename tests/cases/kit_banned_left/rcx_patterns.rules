Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 10
DensityRate 1  0

DensityModel 0

Metal 2 RESOVER
WIDTH Table 1 entries:  0.018

Metal 2 RESOVER 0
DIST count 2 width 0.018
0 0 0 0.03
0 0.027 0 0.03
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.018

Metal 2 OVER 0
DIST count 2 width 0.018
0.018 0.0001045 9.35e-06 0.015
0.036 6.05e-05 1.1e-05 0.015
END DIST

Metal 6 OVER
WIDTH Table 1 entries:  0.024

Metal 6 OVER 0
DIST count 2 width 0.024
0.024 0.00014 1.0e-05 0.012
0.048 8.0e-05 1.2e-05 0.012
END DIST

END DensityModel 0

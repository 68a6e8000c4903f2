Layer,GDS,Purpose,Base,Mask,XOR area (um2),XOR shapes
well,1/0,drawing,yes,yes,0.000000,0
well,1/251,pin,yes,no,0.000000,0
fin,2/0,drawing,yes,yes,0.000000,0
P_SUB,3/251,pin,yes,no,0.000000,0
Gate,7/0,drawing,yes,yes,0.000000,0
GCut,10/0,drawing,yes,yes,0.000000,0
Active,11/0,drawing,yes,yes,0.000000,0
Nselect,12/0,drawing,yes,yes,0.000000,0
Pselect,13/0,drawing,yes,yes,0.000000,0
LIG,16/0,drawing,yes,yes,0.000000,0
LISD,17/0,drawing,yes,yes,0.000000,0
V0,18/0,drawing,yes,yes,0.000000,0
M1,19/0,drawing,no,yes,0.000000,0
M1,19/251,pin,no,no,0.000000,0
M2,20/0,drawing,no,yes,1.347678,152
M2,20/251,pin,no,no,0.000000,0
V1,21/0,drawing,no,yes,0.025272,78
V2,25/0,drawing,no,yes,0.079380,245
M3,30/0,drawing,no,yes,1.529856,160
V3,35/0,drawing,no,yes,0.044496,103
M4,40/0,drawing,no,yes,2.244456,61
M4,40/2,label,no,no,0.000000,0
M4,40/251,pin,no,no,0.000000,0
V4,45/0,drawing,no,yes,0.012672,22
M5,50/0,drawing,no,yes,0.140016,11
M5,50/2,label,no,no,0.000000,0
M5,50/251,pin,no,no,0.000000,0
V5,55/0,drawing,no,yes,0.000000,0
M6,60/0,drawing,no,yes,0.000000,0
V6,65/0,drawing,no,yes,0.000000,0
M7,70/0,drawing,no,yes,0.000000,0
M7,70/2,label,no,no,0.000000,0
M7,70/251,pin,no,no,0.000000,0
SDT,88/0,drawing,yes,yes,0.000000,0
SLVT,97/0,drawing,yes,yes,0.000000,0
LVT,98/0,drawing,yes,yes,0.000000,0
BOUNDARY,100/0,drawing,yes,no,0.000000,0
DIEAREA,235/0,drawing,yes,no,0.000000,0
well,1/251,text,yes,no,,0
P_SUB,3/251,text,yes,no,,0
M1,19/251,text,no,no,,0
M2,20/251,text,no,no,,0
M4,40/2,text,no,no,,0
M5,50/2,text,no,no,,0
M7,70/2,text,no,no,,0
"Masks changed (drawn mask layers with XOR area, each name once)",,,,8,,

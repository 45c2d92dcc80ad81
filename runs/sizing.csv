lanes,cells,iou_lane,iou_divider,kept_rf,control,assign,band_sort,merge8,ingest,cost_build,track_update,egress,fbus_stage,sram_256x64,sram_64x256,top
2,63641,6061,3993,2956,1743,18830,14775,4081,2116,794,1618,286,1632,2081,320,2101
3,70040,9325,5940,3243,1823,19675,14793,4071,2094,803,1621,284,1632,2145,322,2113
4,75376,12327,7861,3528,1875,19700,14796,4135,2012,796,1639,282,1632,2276,321,2127
5,79627,15099,9852,3779,1949,18868,14765,4101,2003,801,1645,291,1632,2285,320,2170
6,86471,18623,11893,4064,1981,19915,14802,4070,1981,795,1628,281,1632,2288,321,2129
7,91863,21554,13905,4323,2065,19890,14795,4079,2115,798,1628,276,1632,2185,320,2133

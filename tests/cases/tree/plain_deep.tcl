# Plan written by flow/tree.py of release 1.2 (cec1e77) from plain.txt, arguments 6 60 3 2 4 25
set tree_levels {
    {leaf {
        {bank0_leaf_0 {-22.58 60.63} {100}}
        {bank0_leaf_1 {730.52 100.93} {44}}
        {bank0_leaf_2 {730.52 133.53} {42 13}}
        {bank0_leaf_3 {666.77 451.46} {101}}
        {bank0_leaf_4 {777.74 108.76} {19 81}}
        {bank0_leaf_5 {782.90 153.41} {38 40 82}}
        {bank0_leaf_6 {786.06 182.98} {28 16}}
        {bank0_leaf_7 {810.98 209.06} {87}}
        {bank0_leaf_8 {761.01 285.02} {49 84}}
        {bank0_leaf_9 {760.72 345.19} {47 46 8}}
        {bank0_leaf_10 {746.84 360.84} {6}}
        {bank0_leaf_11 {767.41 452.41} {89 37}}
        {bank0_leaf_12 {-22.58 861.83} {103}}
        {bank0_leaf_13 {666.77 451.46} {102}}
        {bank0_leaf_14 {741.63 514.15} {94}}
        {bank0_leaf_15 {741.18 584.42} {12}}
        {bank0_leaf_16 {733.55 661.85} {73 36}}
        {bank0_leaf_17 {730.52 679.59} {86}}
        {bank0_leaf_18 {730.52 720.42} {17 69}}
        {bank0_leaf_19 {778.42 534.55} {43 88}}
        {bank0_leaf_20 {798.37 568.42} {50}}
        {bank0_leaf_21 {778.29 638.77} {53 2}}
        {bank0_leaf_22 {757.68 645.64} {23 21}}
        {bank0_leaf_23 {793.70 687.42} {15}}
        {bank0_leaf_24 {769.49 690.23} {14}}
        {bank0_leaf_25 {797.09 752.46} {93}}
        {bank0_leaf_26 {756.84 762.53} {85}}
        {bank0_leaf_27 {791.29 804.53} {76 67}}
        {bank0_leaf_28 {791.82 853.10} {58}}
        {bank0_leaf_29 {754.39 920.57} {25 68}}
        {bank0_leaf_30 {836.61 82.85} {52}}
        {bank0_leaf_31 {905.08 164.45} {39 57}}
        {bank0_leaf_32 {949.90 81.76} {32}}
        {bank0_leaf_33 {933.20 97.76} {83}}
        {bank0_leaf_34 {960.88 160.70} {77}}
        {bank0_leaf_35 {840.26 167.45} {61}}
        {bank0_leaf_36 {840.31 209.81} {95 4}}
        {bank0_leaf_37 {938.27 181.05} {31}}
        {bank0_leaf_38 {888.03 251.72} {66 62}}
        {bank0_leaf_39 {813.53 329.00} {72}}
        {bank0_leaf_40 {820.89 271.84} {48}}
        {bank0_leaf_41 {902.57 335.74} {91}}
        {bank0_leaf_42 {943.37 273.31} {18}}
        {bank0_leaf_43 {938.83 339.34} {79 55}}
        {bank0_leaf_44 {814.77 342.43} {56}}
        {bank0_leaf_45 {887.66 344.66} {20}}
        {bank0_leaf_46 {889.38 357.49} {33}}
        {bank0_leaf_47 {863.36 414.23} {97 70}}
        {bank0_leaf_48 {892.19 344.89} {41}}
        {bank0_leaf_49 {946.54 360.85} {78}}
        {bank0_leaf_50 {943.08 429.64} {75}}
        {bank0_leaf_51 {960.89 387.46} {74 9 80}}
        {bank0_leaf_52 {864.48 460.95} {24}}
        {bank0_leaf_53 {875.93 473.70} {22}}
        {bank0_leaf_54 {878.00 537.15} {29}}
        {bank0_leaf_55 {893.31 544.02} {45}}
        {bank0_leaf_56 {948.23 494.26} {11 7}}
        {bank0_leaf_57 {820.92 551.73} {90}}
        {bank0_leaf_58 {853.73 612.38} {71 10}}
        {bank0_leaf_59 {883.42 573.90} {99}}
        {bank0_leaf_60 {964.68 620.47} {51 27}}
        {bank0_leaf_61 {878.36 709.12} {92}}
        {bank0_leaf_62 {857.89 751.37} {35}}
        {bank0_leaf_63 {822.93 816.49} {60}}
        {bank0_leaf_64 {952.85 689.24} {26 0 63}}
        {bank0_leaf_65 {825.32 825.44} {54}}
        {bank0_leaf_66 {857.61 891.87} {64}}
        {bank0_leaf_67 {825.84 947.21} {59 30 5}}
        {bank0_leaf_68 {891.39 829.62} {96}}
        {bank0_leaf_69 {937.29 861.76} {1 3}}
        {bank0_leaf_70 {862.24 930.70} {65}}
        {bank0_leaf_71 {932.49 935.01} {34 98}}
    }}
    {mid1 {
        {bank0_mid1_0 {436.99 451.46} {bank0_leaf_0 bank0_leaf_3 bank0_leaf_13}}
        {bank0_mid1_1 {740.68 173.16} {bank0_leaf_1 bank0_leaf_2 bank0_leaf_8}}
        {bank0_mid1_2 {749.73 406.73} {bank0_leaf_9 bank0_leaf_10 bank0_leaf_14}}
        {bank0_mid1_3 {782.23 148.38} {bank0_leaf_4 bank0_leaf_5 bank0_leaf_6}}
        {bank0_mid1_4 {815.13 269.97} {bank0_leaf_7 bank0_leaf_40 bank0_leaf_39}}
        {bank0_mid1_5 {786.87 443.13} {bank0_leaf_44 bank0_leaf_11 bank0_leaf_19}}
        {bank0_mid1_6 {479.49 938.00} {bank0_leaf_12 bank0_leaf_17 bank0_leaf_18}}
        {bank0_mid1_7 {744.14 630.64} {bank0_leaf_15 bank0_leaf_22 bank0_leaf_16}}
        {bank0_mid1_8 {760.24 791.11} {bank0_leaf_24 bank0_leaf_26 bank0_leaf_29}}
        {bank0_mid1_9 {799.20 586.31} {bank0_leaf_57 bank0_leaf_20 bank0_leaf_21}}
        {bank0_mid1_10 {794.03 748.14} {bank0_leaf_23 bank0_leaf_25 bank0_leaf_27}}
        {bank0_mid1_11 {813.36 831.68} {bank0_leaf_63 bank0_leaf_65 bank0_leaf_28}}
        {bank0_mid1_12 {906.57 87.46} {bank0_leaf_32 bank0_leaf_30 bank0_leaf_33}}
        {bank0_mid1_13 {856.20 209.66} {bank0_leaf_35 bank0_leaf_36 bank0_leaf_38}}
        {bank0_mid1_14 {934.74 168.73} {bank0_leaf_31 bank0_leaf_37 bank0_leaf_34}}
        {bank0_mid1_15 {928.26 316.13} {bank0_leaf_42 bank0_leaf_41 bank0_leaf_43}}
        {bank0_mid1_16 {880.13 372.13} {bank0_leaf_47 bank0_leaf_45 bank0_leaf_46}}
        {bank0_mid1_17 {933.21 364.40} {bank0_leaf_48 bank0_leaf_49 bank0_leaf_51}}
        {bank0_mid1_18 {894.50 454.76} {bank0_leaf_50 bank0_leaf_52 bank0_leaf_53}}
        {bank0_mid1_19 {906.51 525.14} {bank0_leaf_56 bank0_leaf_54 bank0_leaf_55}}
        {bank0_mid1_20 {900.61 602.25} {bank0_leaf_59 bank0_leaf_58 bank0_leaf_60}}
        {bank0_mid1_21 {896.37 716.58} {bank0_leaf_64 bank0_leaf_61 bank0_leaf_62}}
        {bank0_mid1_22 {895.43 861.09} {bank0_leaf_68 bank0_leaf_69 bank0_leaf_66}}
        {bank0_mid1_23 {873.52 937.64} {bank0_leaf_70 bank0_leaf_71 bank0_leaf_67}}
    }}
    {mid2 {
        {bank0_mid2_0 {730.52 343.78} {bank0_mid1_0 bank0_mid1_1 bank0_mid1_2}}
        {bank0_mid2_1 {794.74 287.16} {bank0_mid1_3 bank0_mid1_5 bank0_mid1_4}}
        {bank0_mid2_2 {899.17 155.28} {bank0_mid1_12 bank0_mid1_14 bank0_mid1_13}}
        {bank0_mid2_3 {913.86 350.89} {bank0_mid1_15 bank0_mid1_17 bank0_mid1_16}}
        {bank0_mid2_4 {866.74 522.07} {bank0_mid1_18 bank0_mid1_19 bank0_mid1_9}}
        {bank0_mid2_5 {847.04 649.82} {bank0_mid1_20 bank0_mid1_7 bank0_mid1_21}}
        {bank0_mid2_6 {730.52 825.75} {bank0_mid1_6 bank0_mid1_8 bank0_mid1_10}}
        {bank0_mid2_7 {860.77 876.80} {bank0_mid1_11 bank0_mid1_23 bank0_mid1_22}}
    }}
    {mid3 {
        {bank0_mid3_0 {808.14 262.08} {bank0_mid2_2 bank0_mid2_1 bank0_mid2_0}}
        {bank0_mid3_1 {890.30 436.48} {bank0_mid2_3 bank0_mid2_4}}
        {bank0_mid3_2 {812.78 784.12} {bank0_mid2_5 bank0_mid2_6 bank0_mid2_7}}
    }}
    {root {
        {bank0_root_0 {900.00 520.00} {bank0_mid3_0 bank0_mid3_1 bank0_mid3_2}}
    }}
}

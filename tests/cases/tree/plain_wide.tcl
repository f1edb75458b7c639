# Plan written by flow/tree.py of release 1.2 (cec1e77) from plain.txt, arguments 24 160 8 4 4 25
set tree_levels {
    {leaf {
        {bank0_leaf_0 {-22.58 60.63} {100}}
        {bank0_leaf_1 {730.52 122.67} {44 42 13}}
        {bank0_leaf_2 {666.77 451.46} {101}}
        {bank0_leaf_3 {777.74 108.76} {19 81}}
        {bank0_leaf_4 {762.97 207.70} {82 16 49}}
        {bank0_leaf_5 {752.86 322.50} {84 47 46}}
        {bank0_leaf_6 {757.22 400.11} {8 6 37}}
        {bank0_leaf_7 {-22.58 861.83} {103}}
        {bank0_leaf_8 {666.77 451.46} {102}}
        {bank0_leaf_9 {730.52 694.22} {73 86 17 69}}
        {bank0_leaf_10 {761.41 574.63} {94 43 88 12 53 23}}
        {bank0_leaf_11 {753.07 668.91} {21 36 14}}
        {bank0_leaf_12 {756.84 762.53} {85}}
        {bank0_leaf_13 {754.39 920.57} {25 68}}
        {bank0_leaf_14 {816.03 146.53} {40 38 28 52 61}}
        {bank0_leaf_15 {932.07 141.70} {57 39 83 31 32 77}}
        {bank0_leaf_16 {870.04 280.26} {95 87 4 66 62 48 18 72 91 79 55 56}}
        {bank0_leaf_17 {857.60 390.97} {89 97 70 20 33}}
        {bank0_leaf_18 {944.08 382.96} {41 75 78 74 9 80}}
        {bank0_leaf_19 {853.78 495.46} {24 22 90}}
        {bank0_leaf_20 {835.27 597.72} {50 71 10}}
        {bank0_leaf_21 {921.69 539.05} {29 99 45 11 7 27}}
        {bank0_leaf_22 {841.89 671.30} {2 15 26}}
        {bank0_leaf_23 {954.84 676.97} {51 0 63}}
        {bank0_leaf_24 {823.14 773.08} {92 35 93 76 60 67}}
        {bank0_leaf_25 {825.38 902.01} {58 59 54 5 30 64}}
        {bank0_leaf_26 {915.53 892.31} {65 96 34 1 98 3}}
    }}
    {root {
        {bank0_root_0 {900.00 520.00} {bank0_leaf_0 bank0_leaf_1 bank0_leaf_4 bank0_leaf_5 bank0_leaf_6 bank0_leaf_2}}
        {bank0_root_1 {900.00 520.00} {bank0_leaf_8 bank0_leaf_10 bank0_leaf_11 bank0_leaf_9 bank0_leaf_12 bank0_leaf_7 bank0_leaf_13}}
        {bank0_root_2 {900.00 520.00} {bank0_leaf_3 bank0_leaf_15 bank0_leaf_14 bank0_leaf_16 bank0_leaf_18 bank0_leaf_17 bank0_leaf_19}}
        {bank0_root_3 {900.00 520.00} {bank0_leaf_21 bank0_leaf_20 bank0_leaf_22 bank0_leaf_23 bank0_leaf_24 bank0_leaf_26 bank0_leaf_25}}
    }}
}

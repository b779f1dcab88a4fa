{
 "protect_slack_ns": 1.2,
 "protect_slew_ns": 0.55,
 "blocks": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "block_layers": [
  "Metal1",
  "Metal2",
  "Metal3",
  "Metal4"
 ],
 "edge_um": 0.6,
 "pin_um": 2.0,
 "parent_reach_um": 10.0,
 "metal_layers": [
  "Metal1",
  "Metal2",
  "Metal3",
  "Metal4",
  "Metal5",
  "TopMetal1"
 ],
 "keepout_layers": [],
 "metal": {
  "default": {
   "signal_um": 0.6,
   "clock_um": 2.0,
   "clock_adjacent_um": 1.0,
   "block_um": 1.0,
   "passes": [
    [
     4.0,
     4.0,
     1.0,
     1
    ],
    [
     2.0,
     2.0,
     0.6,
     2
    ],
    [
     3.0,
     1.0,
     0.6,
     2
    ],
    [
     1.0,
     1.0,
     0.6,
     2
    ]
   ]
  },
  "Metal2": {
   "signal_um": 0.6,
   "clock_um": 2.0,
   "clock_adjacent_um": 1.0,
   "block_um": 1.0,
   "passes": [
    [
     4.0,
     4.0,
     1.0,
     1
    ],
    [
     2.0,
     2.0,
     0.6,
     2
    ],
    [
     1.0,
     3.0,
     0.6,
     2
    ],
    [
     1.0,
     1.0,
     0.6,
     2
    ]
   ]
  },
  "Metal4": {
   "signal_um": 0.6,
   "clock_um": 2.0,
   "clock_adjacent_um": 1.0,
   "block_um": 1.0,
   "passes": [
    [
     4.0,
     4.0,
     1.0,
     1
    ],
    [
     2.0,
     2.0,
     0.6,
     2
    ],
    [
     1.0,
     3.0,
     0.6,
     2
    ],
    [
     1.0,
     1.0,
     0.6,
     2
    ]
   ]
  },
  "Metal3": {
   "signal_um": 0.6,
   "clock_um": 2.0,
   "clock_adjacent_um": 1.0,
   "block_um": 1.0,
   "passes": [
    [
     4.0,
     4.0,
     1.0,
     1
    ],
    [
     2.0,
     2.0,
     0.6,
     2
    ],
    [
     3.0,
     1.0,
     0.6,
     2
    ],
    [
     1.0,
     1.0,
     0.6,
     2
    ]
   ]
  },
  "TopMetal1": {
   "signal_um": 3.0,
   "clock_um": 4.0,
   "clock_adjacent_um": 1.0,
   "block_um": 3.0,
   "passes": [
    [
     10.0,
     10.0,
     3.0,
     2
    ],
    [
     10.0,
     7.0,
     3.0,
     2
    ],
    [
     7.0,
     10.0,
     3.0,
     2
    ],
    [
     10.0,
     5.0,
     3.0,
     3
    ],
    [
     5.0,
     10.0,
     3.0,
     3
    ],
    [
     5.0,
     5.0,
     3.0,
     4
    ]
   ]
  }
 },
 "activ": {
  "cell_um": 1.1,
  "spacing_um": {
   "Activ": 0.6,
   "GatPoly": 1.1,
   "Cont": 1.1,
   "NWell": 1.1,
   "nBuLay": 1.1
  },
  "passes": [
   [
    3.0,
    3.0,
    1.0,
    1
   ],
   [
    1.5,
    1.5,
    1.0,
    2
   ]
  ]
 },
 "gatpoly": {
  "cell_um": 1.1,
  "activ_fill_um": 1.1,
  "spacing_um": {
   "Activ": 1.1,
   "GatPoly": 1.1,
   "Cont": 1.1,
   "pSD": 1.1,
   "NWell": 1.1,
   "nBuLay": 1.1
  },
  "passes": [
   [
    3.0,
    1.5,
    1.0,
    2
   ]
  ]
 }
}

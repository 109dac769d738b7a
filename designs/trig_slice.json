{
  "top": "trig_slice",
  "files": [
    "rtl/common/*.sv",
    "rtl/dec/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "dec_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "trig_slice_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=blocks",
      "+test=uncorrectable",
      "+test=switching",
      "+test=power",
      "+test=bist",
      "+test=resets",
      "+test=lock",
      "+test=sequencer",
      "+test=drain",
      "+test=wrap",
      "+test=reconfigure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x34",
    "rs_decoder"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trig_slice/config.mk",
    "sdc": [
      "flow/trig_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

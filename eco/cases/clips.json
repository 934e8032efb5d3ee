{
  "description": "estimate clips from the far tail alone: the far taps adapt on a held input until F is far beyond the estimate's range, then the far-tail enable is switched by frame, so that a frame clips from its second edge to its end and the frame after it clips at its boundary edge only; a sleep in mid-frame in such a frame with ESTIMATE_CLIPS reads while asleep, reads across the frame boundaries where the count moves, and a compute reset of 19 clk cycles in mid-frame in mid-traffic while the frame clips, with a read in the first management cycle after it; the count is cleared, reads 0 in frame -1 and counts again after the far taps have adapted anew",
  "clk_edges": 6760,
  "rst_n_low": [[0, 10], [3773, 3792]],
  "mgmt_rst_n_low": [[0, 3]],
  "eq_idle_req": [[2650, 2950]],
  "signal": [
    {"from": 0, "kind": "held", "value": 300}
  ],
  "frame_plans": [
    {"epoch": 0, "step": "0x0000", "frames": [
      ["0x08", 300], ["0x08", 300], ["0x08", 300], ["0x08", 300], ["0x08", 300], ["0x08", 300], ["0x08", 300],
      ["0x00", 300], ["0x10", 300], ["0x00", 300], ["0x00", 300], ["0x10", 300], ["0x10", 300]]}
  ],
  "packets": [
    {"at": {"frame": 0, "ns": 60}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 4, "ns": 60}, "op": "read", "addr": "FAR_SUM"},
    {"at": {"frame": 8, "ns": 60}, "op": "read", "addr": "ESTIMATE"},
    {"at": {"frame": 8, "ns": 120}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 9, "ns": -16}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 9, "ns": 40}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"clk": 2700}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"clk": 2740}, "op": "read", "addr": "STATE"},
    {"at": {"clk": 2770}, "until": {"clk": 2860}, "every": 3, "seed": 700},
    {"at": {"clk": 2880}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"clk": 2990}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 10, "ns": -30}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 10, "ns": 60}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 11, "ns": 100}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 12, "ns": -10}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 12, "ns": 30}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 12, "ns": 84}, "op": "write", "addr": "CONTROL", "data": "0x08"},
    {"at": {"frame": 12, "ns": 100}, "until": {"clk": 3792, "ns": -10}, "every": 3, "seed": 701},
    {"at": {"clk": 3792}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"clk": 3792, "ns": 12}, "until": {"clk": 3900}, "every": 3, "seed": 702},
    {"at": {"clk": 3910}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"clk": 3930}, "op": "read", "addr": "CONTROL"},
    {"at": {"frame": 0, "epoch": 1, "ns": 60}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 6, "epoch": 1, "ns": 20}, "op": "write", "addr": "CONTROL", "data": "0x00"},
    {"at": {"frame": 7, "epoch": 1, "ns": 20}, "op": "write", "addr": "CONTROL", "data": "0x10"},
    {"at": {"frame": 8, "epoch": 1, "ns": 20}, "op": "write", "addr": "CONTROL", "data": "0x00"},
    {"at": {"frame": 8, "epoch": 1, "ns": 120}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 9, "epoch": 1, "ns": -8}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 9, "epoch": 1, "ns": 60}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 10, "epoch": 1, "ns": -8}, "op": "read", "addr": "ESTIMATE_CLIPS"},
    {"at": {"frame": 10, "epoch": 1, "ns": 40}, "op": "read", "addr": "ESTIMATE_CLIPS"}
  ],
  "expect": {
    "active": [
      {"frame": 0, "control": "0x08", "step": "0x0000"},
      {"frame": 8, "control": "0x10", "step": "0x0000"},
      {"frame": 9, "control": "0x00", "step": "0x0000"},
      {"frame": 0, "epoch": 1, "control": "0x08", "step": "0x0000"},
      {"frame": 8, "epoch": 1, "control": "0x10", "step": "0x0000"},
      {"frame": 9, "epoch": 1, "control": "0x00", "step": "0x0000"}
    ]
  }
}

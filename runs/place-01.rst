place-01: first placement of the full netlist
=============================================

The flow ran from the synthesized netlist (LANES = 4, 135,226 cells, 23,412
registers, 20,861 um2) through detailed placement in about 20 s. WNS, TNS and
hold are in ns at the slow corner in functional mode, with ideal clocks and
placement parasitics. Area is the placed standard-cell area in um2. The design
was not routed, so overflow and DRC count are empty.

What was seen
-------------

The floorplan came out as planned, with a core of 251.1 x 167.9 um at 54.14%.
``check_floorplan.py`` then failed every chain::

  FAIL  chain 0: scan_in[0] through 2918 flops, then an AND with scan_en, to scan_out[0]
  ...
  FAIL  chain 8: scan_in[8] through 62 flops, then an AND with scan_en, to scan_out[8]

The shift-mode checks showed why::

  [WARNING STA-3430] _257890_/Y gives a constant beside another driver: the net counts as not constant.

Cause
-----

Synthesis drives each ``scan_out`` bit with its own buffer from one tie net.
The stitch script freed a scan output only from a tie cell, so the buffer stayed
on the port net beside the new AND gate, and every scan output had two drivers.

Fix
---

The stitch script now sweeps the net that it takes off a scan output: buffers,
inverters and ties that drive nothing else are removed, back to the tie.

========================= ========== ==========
figure                    place-01   place-02
========================= ========== ==========
chains passing the check  0 of 9     9 of 9
scan outputs with two     9          0
drivers
========================= ========== ==========

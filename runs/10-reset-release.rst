Reset release on the views-60b1130 layout
=========================================

Every asynchronous reset pin of the block must meet recovery and removal
against the clock of its own register, in both modes and at both the slow and
the fast corner. We rebuilt the level from synthesis at commit 60b1130 with
four threads (run views-60b1130, the run that made the hand-off views), and
ran the project's reset release report on that layout with the views' SPEF.
Each mode and corner is read in a session of its own. The report groups the
reset pins by the net that drives them, and every one of its 12 trees passed
in all four sections:

.. code-block:: text

   == func slow, parasitics extracted (build/views/spef/slow_1p08V_125C.spef)
   ok    _08254_/X (core_clk), 432 pins, from u_core_rst_sync.stage2_q$_DFF_PN0_
           recovery    3.142 at u_chan.band_slot_q[2]$_DFFE_PN0P_/RESET_B
           removal     1.526 at u_corr_2.set_q[3]$_DFFE_PN0P_/RESET_B
   ok    hresetn (core_clk hclk), 37 pins, from hresetn
           recovery    6.875 at u_bus_rst_core_sync.stage1_q$_DFF_PN0_/RESET_B
           removal     0.940 at u_ahb_regs.xfer_low_half_q$_DFFE_PN0P_/RESET_B
           removal cut at 2 synchronizer pins
   893 reset pins in 12 trees, 5986 tied off
   == shift fast, parasitics extracted (build/views/spef/fast_1p32V_m40C.spef)
   ok    hresetn (scan_clk), 37 pins, from hresetn
           recovery   28.092 at u_ahb_regs.u_level_sync.stage2_q[1]$_DFF_PN0_/RESET_B
           removal     0.256 at u_ahb_regs.xfer_low_half_q$_DFFE_PN0P_/RESET_B
   reset release PASS: 0 failing reset trees, 0 of 4 sections missing

The table gives, for each domain, the reset pins and the worst slack in ns over
its trees. Three trees reach registers of two clocks, the reset synchronizers
of another domain among them, so they get rows of their own: the adc reset
source into ``u_adc_rst_sync`` and ``u_fifo_rd_rst_sync`` (adc_clk and
core_clk), and ``core_rst_n`` and ``hresetn`` into the synchronizers of the
other side (core_clk and hclk). In shift mode every register runs on scan_clk.

================== ====== ===== ============= ============= ============= =============
domain             mode   pins  recovery slow removal slow  recovery fast removal fast
================== ====== ===== ============= ============= ============= =============
adc_clk            func   26    4.496         3.095         6.729         1.249
adc_clk + core_clk func   4     4.201         1.156         6.606         0.448
core_clk           func   567   3.142         1.526         6.046         0.567
core_clk + hclk    func   41    3.943         0.940         6.504         0.354
hclk               func   255   5.985         0.960         7.550         0.368
scan_clk           shift  893   21.602        0.686         25.802        0.256
================== ====== ===== ============= ============= ============= =============

The thinnest margin is the removal at ``u_ahb_regs.xfer_low_half_q`` behind
``hresetn``, 0.256 ns in shift at the fast corner and 0.354 ns in the
functional mode. Against the layout of commit 9e584ef, which gave the same
figures as signoff-frozen, the floorplan and placement change of dd04159 moved
the worst figures as follows:

============================== ============ ============
figure (ns)                    9e584ef      60b1130
============================== ============ ============
core_clk recovery, func slow   2.006        3.142
core_clk removal, func fast    0.369        0.567
hclk removal, func fast        0.361        0.368
core_clk + hclk removal, fast  0.127        0.354
scan_clk removal, shift fast   0.049        0.256
============================== ============ ============

Not checked here: the removal of the synchronizers' own reset pins is cut in
the functional mode, because those pins assert asynchronously and the
constraints drop their hold check (the report counts them as "removal cut").
The SPEF is the same nominal extraction at every corner (see the integration
notes, Views), so slow and fast differ here by the cells alone. Sign-off's own
recovery and removal items were not run on this layout.

To refresh the table on another layout, build it and its views, run the
report (``make signoff`` runs the same command), and turn the report into the
table:

.. code-block:: sh

   make final views
   LAYOUT=build/final/nueces_csc.def SPEF_DIR=build/views/spef REPORT=build/reports/reset_release.rpt \
     openroad -exit -no_init -no_splash scripts/reset_release_report.tcl
   python3 - build/reports/reset_release.rpt <<'EOF'
   import re, sys

   rows = {}
   for line in open(sys.argv[1]):
       if line.startswith("== "):
           mode, corner = line.split()[1], line.split()[2].rstrip(",")
       tree = re.match(r"(?:ok  |fail)\s+\S+ \(([^)]*)\), (\d+) pins", line)
       if tree:
           row = rows.setdefault((mode, tree.group(1).replace(" ", " + ")), {})
           row["pins " + corner] = row.get("pins " + corner, 0) + int(tree.group(2))
       slack = re.match(r"\s+(recovery|removal)\s+(-?[\d.]+) at", line)
       if slack:
           key = f"{slack.group(1)} {corner}"
           row[key] = min(row.get(key, 1e9), float(slack.group(2)))

   columns = ["recovery slow", "removal slow", "recovery fast", "removal fast"]
   rule = " ".join("=" * width for width in (18, 6, 5, 13, 13, 13, 13))
   print(rule)
   print((f"{'domain':<18} {'mode':<6} {'pins':<5} " + " ".join(f"{c:<13}" for c in columns)).rstrip())
   print(rule)
   for (mode, domain), row in sorted(rows.items()):
       cells = [f"{row[c]:.3f}" if c in row else "cut" for c in columns]
       print((f"{domain:<18} {mode:<6} {row['pins slow']:<5} " + " ".join(f"{c:<13}" for c in cells)).rstrip())
   print(rule)
   EOF

Reset release on the signoff-release layout
===========================================

Every asynchronous reset pin of the block must meet recovery and removal
against the clock of its own register, in both modes and at both the slow and
the fast corner. The report groups the reset pins by the net that drives them,
and reads each mode and corner in a session of its own.

The release run (``signoff-release``, ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of commit 3aa5edd) ran the report with the views' SPEF of
that time, which held the nominal extraction at every corner. Sign-off times
the slow corner with maximum RC and the fast one with minimum RC, which on this
kit are the nominal capacitance times 1.12 and 0.88, so those figures were not
at the signed-off corners. The views now carry sign-off's own nominal
extraction with the capacitance unit scaled to 1.12 and 0.88 pF (see the
integration notes, Views). We rebuilt the same layout from the 1.0 sources
(``views-rc``: ``make views`` at commit 830b996, whose final DEF is identical
to the release run's) and ran the report again on it. Every one of the 13
trees passed in all four sections:

.. code-block:: text

   == func slow, parasitics extracted (build/views/spef/slow_1p08V_125C.spef)
   ok    _07382_/Y (core_clk), 113 pins, from u_bus_rst_core_sync.stage2_q$_DFF_PN0_ u_core_rst_sync.stage2_q$_DFF_PN0_
           recovery    2.134 at u_ahb_regs.u_core.flush_count_q[5]$_DFFE_PN0P_/RESET_B
           removal     1.857 at u_ahb_regs.u_core.status_request_q$_DFF_PN0_/RESET_B
   == shift fast, parasitics extracted (build/views/spef/fast_1p32V_m40C.spef)
   ok    _06057_/X (scan_clk), 133 pins, from hresetn
           recovery   27.694 at u_ahb_regs.applied_q[33]$_DFFE_PP0P_/RESET_B
           removal     0.248 at u_ahb_regs.applied_q[22]$_DFFE_PP0P_/RESET_B
   893 reset pins in 13 trees, 5986 tied off
   reset release PASS: 0 failing reset trees, 0 of 4 sections missing

The table gives, for each domain, the reset pins and the worst slack in ns over
its trees. Three trees reach registers of two clocks, the reset synchronizers
of another domain among them, so they get rows of their own: the adc reset
source into ``u_adc_rst_sync`` and ``u_fifo_rd_rst_sync`` (adc_clk and
core_clk), and ``core_rst_n`` and ``hresetn`` into the synchronizers of the
other side (core_clk and hclk). In shift mode every register runs on scan_clk.
The bench's reset cases and their outcome are in ``08-reset-cases.rst``.

================== ====== ===== ============= ============= ============= =============
domain             mode   pins  recovery slow removal slow  recovery fast removal fast
================== ====== ===== ============= ============= ============= =============
adc_clk            func   26    4.154         3.395         6.648         1.352
adc_clk + core_clk func   4     4.098         1.471         6.613         0.541
core_clk           func   567   2.134         1.540         5.699         0.542
core_clk + hclk    func   39    3.783         0.785         6.495         0.278
hclk               func   257   13.124        1.089         14.978        0.407
scan_clk           shift  893   19.085        0.508         24.843        0.163
================== ====== ===== ============= ============= ============= =============

The thinnest margin is the removal behind ``hresetn`` in shift at the fast
corner, 0.163 ns, and 0.278 ns in the functional mode. The floorplan and
placement change of dd04159, the ``ahb_regs`` change of d113114 and the move to
sign-off's RC corners moved the worst figures as follows (9e584ef gave the same
figures as signoff-frozen, views-60b1130 is the layout of dd04159, and
signoff-release and views-rc are the same layout with nominal and with
sign-off's corner parasitics):

============================== ======== ============= =============== ========
figure (ns)                    9e584ef  views-60b1130 signoff-release views-rc
============================== ======== ============= =============== ========
core_clk recovery, func slow   2.006    3.142         2.199           2.134
core_clk removal, func fast    0.369    0.567         0.585           0.542
hclk removal, func fast        0.361    0.368         0.411           0.407
core_clk + hclk removal, fast  0.127    0.354         0.280           0.278
scan_clk removal, shift fast   0.049    0.256         0.160           0.163
============================== ======== ============= =============== ========

Not checked here: the removal of the synchronizers' own reset pins is cut in
the functional mode, because those pins assert asynchronously and the
constraints drop their hold check (the report counts them as "removal cut").
Sign-off's slack check, which also times recovery and removal, passed on this
layout in the release run.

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

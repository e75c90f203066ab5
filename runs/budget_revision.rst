=============================================
Partition: port budget revision (B7 and B8)
=============================================

The partition's port budgets were revised once, from the flat timing of partition run B6 in top run T9. The flat
run met every path inside and between the instances, but the spine used more than its 35% on the write data
and the read data. The slack per port group (func mode, worst over the eight instances)::

    group      flat setup SS   alone at 65%   spare     flat hold FF   alone   spare
    rc_*       +550.3          +132.3         +413.4    +71.2          +15.0   +52.7
    wc_*       +21.5           +37.7          -87.3     +90.6          +14.7   +75.9
    wc_credit  +207.6          +158.2         +44.0     +55.3          +51.3   +2.4
    rd_*       +8.4            +142.1         -159.4    +38.0          +44.3   -10.0

The plan's section Budget revision gives the rule and the new shares: 72% outside for the write row and data,
79% for the read data, 65% for the rest, least outside delays of 25 ps (read command), 35 ps (write beat) and
-10 ps (read data). The return mux stopped qualifying the read data with ``rd_valid`` at the same time, because
that qualification alone made ``rd_valid`` need 82% outside.

B7 set the least read-data delay to -20 ps, twice the measured -10 ps. The partition routed clean, but the
read-data outputs were pinched between setup and hold at the same pins::

    final_SS: setup WNS 4.8 ps (rd_data[110] output, 745 ps outside)
    final_FF: hold WNS 2.8 ps (rd_data[370] output, arrival 139.4 ps, required 136.6 ps)

B8 took the measured -10 ps. Its whole sign-off run passed::

    PASS  slack        36 of 36 items passed
    PASS  ir, drc, lvs, routing, clocks, crossings, mutants, coverage, equiv, rtl, bench (27 in all)
    SIGNOFF PASS kvs_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - B6 (65% everywhere)
     - B7 (flow)
     - B8 (sign-off)
   * - Setup at SS
     - +37.7 ps
     - +4.8 ps
     - +46.2 ps
   * - Hold at FF
     - +13.7 ps
     - +2.8 ps
     - +12.6 ps
   * - Hold buffers
     - 2,217
     - not counted
     - 1,335
   * - Cell area
     - 1,710.9 um2
     - not measured
     - 1,692.1 um2
   * - Utilization
     - 54.7%
     - not measured
     - 54.5%
   * - Power
     - 29.1 mW
     - not measured
     - 29.1 mW

The raised least input delays removed 882 hold buffers, most of them ahead of the write-buffer entries, which
gave the write data the room that the 72% share takes from them.

Flat timing of B8 in T12 passed (worst setup +21.6 ps at SS, hold +10.5 ps at FF). The spare against the revised
budgets, worst over pins and instances::

    group      flat setup SS   alone   spare     flat hold FF   alone   spare
    rc_*       +577.9          +181.0  +392.5    +52.8          +24.2   +27.7
    wc_*       +21.6           +45.7   -102.6    +54.8          +18.9   +24.7
    wc_credit  +184.2          +149.4  +29.3     +58.6          +53.6   +2.8
    rd_*       +33.5           +50.8   -23.8     +37.8          +27.3   +4.6

The spine still takes more than its revised share on the write data (102.6 ps at ``u_bank3/wc_data[53]``) and
on the read data (23.8 ps), and the partition's own slack on the same pins covers it. The revision is the only
one, so these figures stand as measured. A block owner who revises again would give the write data about 83%
outside.

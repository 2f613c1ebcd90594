010 First whole sign-off run
============================

The first whole run of the sign-off command took the layout of run 009 (RTL of commit daf1ece,
``NUM_SESSIONS`` 48) in both modes, on six cores, in 32 minutes. The testbench was that of the work
tree at the time, between commits 9eab2d0 and the next bench update.

Its verdict was SIGNOFF FAIL. Most failed items were pending rows written before any layout existed,
under which nothing failed any more. With those set aside, every check of timing, layout, decks and
logic passed:

::

   slack setup/func/SS pass 0.015761 ns (at least 0), u_lookup.resume6[4]$_DFF_P_/QN to u_lookup.lane0_base7[28]$_DFF_P_/D
   slack hold/func/FF pass 0.005538 ns (at least 0), u_session.g_entry[9].set[1]$_DFF_P_/QN to u_session.g_entry[3].set[1]$_DFF_P_/SI
   clocks port_skew/func/SS/clk pass 0.013557 ns (at most 0.03555), 0 of 1528 port registers over
   clocks slew/func/TT pass 35.293 ps (at most 60)
   power total pass 193.3 mW on the run test=workload, mode func, corner TT

What stayed open:

- Static IR drop, 5.41% on VDD and 4.61% on VSS against 3%, both at the payload-delay macros:

  ::

     fail drop/VDD: 5.4143 % (at most 3), 37.9 mV at u_paydelay.g_slice[3].u_ram.g_64x64.u_macro (75.772, 32.064)
     fail drop/VSS: 4.6093 % (at most 3), 32.3 mV at u_paydelay.g_slice[4].u_ram.g_64x64.u_macro (84.236, 32.064)

  Of the 193.3 mW, 166.5 mW are the macros: 108.5 mW from the macros' Liberty (7.7 mW for each
  two-port macro, 3.9 mW for each single-port one) and the 58 mW that the specification gives for
  IR analysis, which the command adds on top. The eight payload macros alone draw 82 mW in one row.
- Two bench runs (ordering and protocol) failed on descriptor order around held-back timeouts, and with
  them coverage, mutants and the gate-level runs of those two. The bench and the specification were
  then brought together (see the specification's section Sessions).
- runs/signoff.csv did not exist yet.

========================  ==========================  ==========================
figure                    this run                    limit
========================  ==========================  ==========================
setup slack, func SS      +15.8 ps                    0
hold slack, func FF       +5.5 ps                     0
port skew, clk            13.6 ps                     35.6 ps
clock slew                35.3 ps                     60 ps
power                     193.3 mW                    none
IR drop VDD / VSS         5.41% / 4.61%               3%
die area                  47,633 um2 (bounding box)   none
synthesized cells         58,946                      255,000 (1.5 x 170,000)
========================  ==========================  ==========================

LVS and DRC ran as the command runs them on ASAP7: LVS traces metal and vias to the cells' pins
without device extraction, and DRC ran on 98 of the die's 486 windows.

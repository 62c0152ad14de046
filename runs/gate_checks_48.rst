..
   ===========================================================================
   gate_checks_48.rst  Clamp, domain-off, reset and scan checks at 48 taps
   ===========================================================================

##########################################
Isolation, reset and scan checks, 48 taps
##########################################

1  Run
======

The checks of ``scripts/checks.mk`` were run on the placed designs of two
runs of the table, ``place_48`` (48,303 cells, chains of up to 1,012 flops)
and ``place_48_cir`` (47,213 cells, chains of up to 970 flops), and on the
synthesized netlist of the current RTL at 48 taps (41,202 cells). Each run
was started as shown below, with ``CHECK_LAYOUT_DIR`` set to the layout
folder of the run::

    make -f Makefile -f scripts/checks.mk checks checks-bad CHECK_LAYOUT_DIR=...

The clamp check reads the placed DEF with the UPF and with the LEF and
Liberty views that the layout settings name. The simulations run in four
states with the kit's cell and SRAM models and no timing. The placed
netlists are written from the DEF by OpenROAD. In the domain-off simulation
every net driven by a switched cell is forced to X while the supply is off,
the SRAM contents are lost, and the flops and macros of the domain come back
unknown at each power-up. On a placed netlist the buffers that placement put
into the ``PD_SW`` group are powered off with the domain.

2  Results
==========

The results on the two placed designs are listed below. Times are wall
clock on two threads, without synthesis and the netlist export (about 10 s).
All checks and broken inputs together take about 85 s.

==================  ===========================================  ====================  ====================  =====
Check               Figures                                      ``place_48``          ``place_48_cir``      Time
==================  ===========================================  ====================  ====================  =====
check-clamps        74 clamps, enable from                       PASS                  FAIL, 1 violation     6 s
                    ``u_pwr_seq.iso_n_q``, rails of every cell
sim-domain-off      600 cycles off after the off sequence and    PASS                  PASS                  33 s
                    150 after reset, 735 always-on state bits,
                    two power-ups by ROUND_START, synthesized
                    and placed netlists
sim-reset           40 ns reset from X, 300 cycles, seeds 1 to   PASS                  PASS                  1 s
                    3 on the synthesized netlist, 1 placed
sim-scan            every chain, 2 x longest chain + 16 shifts   PASS (731 to 1,012)   PASS (731 to 970)     2 s
                    at 25 MHz, ``pwr_off_req`` held low
checks-bad          seven broken inputs, each failed             PASS                  PASS                  29 s
==================  ===========================================  ====================  ====================  =====

The broken inputs and the lines with which each check failed are listed
below.

==========================================  ================================================================
Broken input                                Failure
==========================================  ================================================================
DEF, ``u_iso_tx.g_bit[0]`` bypassed         net runs from PD_SW to output port tx_data[0] without a clamp
DEF, ``u_iso_status.g_bit[2]`` enable on    enable B does not follow the isolation register
``scan_mode``
DEF, ``u_cfg_regs.busy_q`` moved into       always-on cell ... at (1083.60, 678.51) is inside PD_SW
``PD_SW``
DEF, ``u_pkt_tx.pkt_out_last`` on VDD_SW    u_pkt_tx.pkt_out_last$_DFFE_PP0P_/VDD is on VDD_SW, wants VDD_AON
Netlist, ``u_iso_rd.g_bit[33]`` replaced    unknown with the domain off: pkt_out_valid pkt_out_last
by a buffer                                 u_pkt_tx.rd_main_valid ...
Netlist, reset of ``pkt_out_last`` tied     unknown as the reset ends: pkt_out_last
inactive
Placed netlist, chain 3 skips the flop      chain 3: flop at position 506 is 0 after shift 509
before position 500
==========================================  ================================================================

3  Clamp fault of ``place_48_cir``
==================================

The clamp check fails on one signal::

    clamp cells       74  (73 on switched signals)
    note: clamp u_iso_status.g_bit[14].u_and takes no switched signal
      net net3036 enters always-on rebuffer8279/A (sg13g2_inv_1): the first always-on cell on the signal is not a clamp

Repair put the inverter ``rebuffer8279`` between the switched net
``net3036`` (driven by ``rebuffer3038`` in ``PD_SW``) and the data input of
the clamp. Because the inverter drives an always-on sink, the domain
assignment leaves it always-on, and it is placed in the always-on column at
x = 155.52 um on ``VDD_AON``. With the domain off its input floats, so the
isolation is lost ahead of the clamp, although the clamp output stays 0 and
the domain-off simulation still passes. No fix has been made yet. Either the
nets from ``u_sw`` to the clamp data pins are kept out of repair, or a new
buffer whose input comes from ``PD_SW`` and whose sinks are only clamp data
pins joins ``PD_SW``.

4  Not checked
==============

The simulations have no delays, so glitches on the clamp enable and timing
of the off sequence are not seen. A floating input of an always-on cell is
seen only by the clamp check, not by simulation. The domain-off simulation
covers two power-ups by ROUND_START with a short round that ends on
NO_BURST, not a full round with samples, and with the domain on it checks
only the handshakes and the data that they qualify. The clamp check reads a single
rectangle per region, and the scan simulation does not check the chain
length limit, which the floorplan check holds.

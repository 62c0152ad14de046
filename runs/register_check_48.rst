..
   ===========================================================================
   register_check_48.rst  Register pairing of corr_taps and drbg_aes
   ===========================================================================

########################################
Register pairing at 48 taps
########################################

1  Finding
==========

The sign-off register check pairs every flop of the routed netlist with a
register of the RTL by name and proves that the two next-state functions are
equal. Two units failed it and have been listed under ``[[retimed]]`` in the
sign-off configuration since the first sign-off run. Those entries let the
check pair the units only as a whole. The question was whether synthesis
had moved, merged, inverted or re-encoded their registers, since a
metal-only ECO and scan diagnosis need a one-to-one map.

All runs below judge the routed layout of ``route_48_vias`` (the DEF of the
release run ``signoff_release2`` at commit 9629f93) with the register check
alone, from a copy of the sign-off configuration without the two entries::

    signoff run CONFIG --only rtl --out build/register_check/so

=======  =============================  ========================  ==========
Run      Input                          Result                    Time (s)
=======  =============================  ========================  ==========
rtl_1    routed DEF                     FAIL: 1,322 differ,       259
                                        129 undecided
rtl_2    routed DEF, flops renamed as   PASS: 7,412 of 7,412      184
         the check's reader names them  registers proved equal
=======  =============================  ========================  ==========

The check of ``rtl_1`` gave::

    FAIL  rtl          5 of 6 items passed, 259 s
          fail registers: 1322 of 7440 registers' next states differ from the RTL:
          u_sw.u_corr_taps.acc_i[0][0], u_sw.u_corr_taps.acc_i[0][10], ...

The 1,322 are 624 bits of ``acc_i``, 624 of ``acc_q``, 48 of ``tap_hand``,
13 of ``fold_i`` and 13 of ``fold_q``. The 129 undecided are 128 bits of
``drbg_aes.sub_bytes`` and ``drbg_aes.state[17]``.

2  Netlist around one register of each unit
===========================================

The flop ``u_sw.u_corr_taps.acc_i[5][3]`` is a plain ``sg13g2_dfrbpq_1``
whose D input computes bit 3 of the accumulate of tap 5, from exactly the
registers that the RTL names for that tap and bit. The first gates of its
cone in the synthesized netlist, with their inputs and roles, are::

    acc_i[5][3]$_SDFFE_PP0P_  D <- o21ai_1 (sum bit, hold term)
      nand2_1   (tap_hand[5] inverted, acc_i[5][3])       held value
      xor2_1    (window_word[0][69], tap_pol[5])          sample bit 3, sign select
      a21o_1    (carry from acc_i[5][2:0], window_word[0][66:68])
      nand2_1   (acc_i[5][3], not (~active | tap_hand[5] | tap_strobe[5]))   hold

Bit 69 of window word 0 is bit 12 x 5 + 6 + 3 of the window, the I sample of
lag 5, and the sync clear and enable of the RTL (``!active``, ``tap_strobe``,
``tap_hand``) are folded into the D logic. The flop holds the true value of
the RTL register, not its complement. The flop
``u_sw.u_drbg_aes.sub_bytes[17]`` likewise takes bit 1 of the inverse of
state byte 2 when ``running`` is high and holds otherwise. No register was
retimed, merged, inverted or re-encoded.

3  Cause
========

The check's RTL reader names the elements of an unpacked array differently
from the source, in two ways. Running the same reader on ``corr_taps`` shows
both::

    reg [207:0] \u_sw.u_corr_taps.acc_i[0] ;
    reg  [47:0] \u_sw.u_corr_taps.tap_hand ;
    assign _016185_[0] = \u_sw.u_corr_taps.acc_i[0] [0]  & \u_sw.u_corr_taps.tap_hand [47];
    assign _016187_[0] = \u_sw.u_corr_taps.acc_i[0] [13] & \u_sw.u_corr_taps.tap_hand [46];

* ``tap_hand`` (a scalar array with a reset) becomes a packed vector whose
  highest bit is element 0, so the RTL's ``tap_hand[47]`` is the source's
  and the netlist's ``tap_hand[0]``.
* ``acc_i`` and ``acc_q`` (arrays without a reset) are inferred as memories
  whose write ports are joined 16 elements to a word, so element k, bit b is
  named ``acc_i[k / 16][13 (k mod 16) + b]``.

Synthesis keeps the source's names (``acc_i[5][3]`` is element 5, bit 3), so
the check compares each flop with another element's register. ``fold_i``
and ``fold_q`` fail because they read the mispaired bits. The AES registers
are not mispaired. Their functions are a GF(2^8) inverse that synthesis
rebuilt, and the check left them undecided.

The run ``rtl_2`` proves the cause. A copy of the routed DEF with only the
``tap_hand``, ``acc_i`` and ``acc_q`` instances and nets renamed by the two
rules above passed the register check in full, without the ``[[retimed]]``
entries, the AES registers included::

    PASS  rtl          6 of 6 items passed, 184 s
    registers  7412 of 7412 registers' next states proved equal to the RTL

Every register of the netlist therefore maps one to one onto a register of
the RTL, and under the source's own names. The undecided AES points cleared
once the mispaired points were gone, so they came from the same cause.

4  Settings tried
=================

Two synthesis settings were tried before the cause was found, at 48 taps.

===================================  ========  =====================  =======================
Setting                              Cells     Estimated slack (ns)   Netlist
===================================  ========  =====================  =======================
As released                          41,202    -0.91                  reference
No late collapse, no table banks     41,202    -0.91                  equal byte for byte
Provable rewrites only               41,190    -0.72                  differs
===================================  ========  =====================  =======================

The first changed nothing, so synthesis had collapsed no late logic and
built no table banks in these units. The second was not carried on, since
the register check judges the routed layout and the cause lay in the names.

5  Outcome
==========

No synthesis setting causes the failure, and none is changed. The two
``[[retimed]]`` entries stay, because the check can't pair arrays that its
own reader renames. Their reasons in the sign-off configuration now state
this cause and point to this record. The equivalence check proves the whole
netlist equal to the RTL in every run, and ``rtl_2`` shows the one-to-one
map. The renamed DEF is a test input of this record only and was not kept.

Not done: the RTL was not changed to packed vectors, which would give both
tools the same names, because the RTL is frozen and its function is not at
fault. The one-to-one proof of ``rtl_2`` was run once, on the layout of
``signoff_release2``, and is not a step of ``make signoff``.

6  Retried at release 1.1
=========================

The check was run again without the two ``[[retimed]]`` entries on the
routed layout of signoff_gated2 (commit 92273fd), with sign-off command
1.6d, as run rtl_retry (``--only rtl``, 151 s on four cores). It failed as
before: 1,322 of 7,452 registers' next states differ from the RTL, the
first of them ``u_sw.u_corr_taps.fold_i[0]``, and 13 registers of the RTL
have no partner (``u_sw.u_corr_align.pair[*]``). The release 1.1 RTL keeps
the unpacked arrays of both units, and the accumulators of ``corr_taps``
now also sit in generate blocks, so the entries stay, and so does the
open item of the README that starts with 'tool:'. The one-to-one proof of
section 3 was not repeated on the release 1.1 layout.

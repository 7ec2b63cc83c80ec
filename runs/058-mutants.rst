058 Sign-off's mutants with the project benches
===============================================

``signoff run signoff/wdd.toml --only mutants --out /var/cache/wdd-mutants``
ran on the working tree at commit 173857a (documents being edited, RTL and
benches as committed) at 14:20 UTC on 2026-12-24
(179 s). Outside a release sign-off counts the extra benches, and both
register-slave mutants that survived runs 053 to 057 are now caught::

  18,all,caught,wdd_control_tb.test=select_hold,"rtl/wdd_csr.sv:319: ... limit_open ..."
  94,control,caught,wdd_reset_tb.test=reg_then_core,"rtl/wdd_csr.sv:282: '!hash_pending' inverted ..."

The remaining survivors are 24 (``u_egress0.masks_valid`` stuck at 1),
90 and 105 (the egress limit handshake). The locked bench alone catches
90.0% of the 30 and 80.0% of the 20 control mutants, which is what binds
at a release. The run ended ``SIGNOFF PARTIAL`` with ``mutants 2 of 2``,
as any ``--only`` run does.

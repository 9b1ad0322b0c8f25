r02: the skid select
====================

After the filters were rewritten the whole design placed at WNS -68.6 ps and TNS -8.9 ns, with all
330 failing endpoints in ``u_bump`` (171), ``u_env`` (127) and ``u_addr1`` (31). The worst path:

.. code-block:: text

   u_bump.u_skid.skid_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)     63.8
   place18701/Y (BUFx6f_ASAP7_75t_L)                                97.4
   place18698/Y (BUFx5_ASAP7_75t_L)      fanout 23                 168.8
   ...                                   multiplier row tree
   u_bump.u_filter.row0_carry[29]$_DFFE_PP_/D

The input skid register's output is ``skid_valid ? skid_data : in_data``. Its select drives every bit
of the beat, several hundred loads, through a buffer tree in front of the first arithmetic stage of
each unit. About 100 ps of the first stage went to that tree.

Fix: every byte of the beat has its own copy of the select flop, kept with ``(* keep *)`` so that
synthesis does not merge them again. The frac_t product tree moved into the row stage, the output
saturation in ``tmu_env`` became carry-select, and ``tmu_addr1`` keeps local registered copies of the
texture size (correct because two cycles pass between a performed state write and the next pixel at
``tmu_addr1``).

.. list-table::
   :header-rows: 1

   * - unit
     - worst slack before (ps)
     - after (ps)
   * - ``u_bump``
     - -68.6
     - -2.2
   * - ``u_env``
     - -54.3
     - +5.3
   * - ``u_addr1``
     - -16.2
     - +8.3
   * - whole design
     - -68.6 / TNS -8,908
     - -18.2 / TNS -21.8

The worst endpoint is now ``u_l2.outstanding``, on the path from the ``l2_rsp_valid`` input.

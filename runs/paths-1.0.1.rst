Worst paths of release-1.0.1
============================

The paths below are the worst of each kind in the sign-off reports of run release-1.0.1
(``build/skagway_pe/signoff/timing/MODE/CORNER/*.rpt`` and the same under ``skagway_pe_eco``), cut to the
data path and the required-time lines. ``make checks`` and ``make checks-eco`` take them out of those
reports with ``scripts/worst_paths.py``, which fails unless each one's slack equals the sign-off figure.
Times are in ns, capacitance in fF.

.. list-table::
   :header-rows: 1

   * - Kind
     - Frozen top ``skagway_pe``
     - Changed top ``skagway_pe_eco``
     - What limits it
   * - setup, ``func``, SS
     - +13.2 ps, ``u_action.update_way[0]`` to ``u_action.cmd_data[101]``
     - +12.2 ps, the same path
     - X3's choice of the way to update fans out to every bit of the command word: 22 cells, 12 of
       them buffers that repair added for slew and fanout (one of 31 loads)
   * - setup, ``shift``, SS
     - +69.4 ps, ``rst_n`` to ``u_ingress.reg_read_data[19]``
     - +23.7 ps, the same path
     - the 1,111 ps bound on the reset ports, through the core reset tree (about 28 cells) into a
       synchronous reset; in the changed top the late change's gate on the tree's root net
       (``_65972_``) loads it with 16.6 fF in place of 2.4 fF, which costs 46 ps
   * - hold, both modes, FF
     - +6.0 ps, scan link ``u_pat.g_entry[14].holder[31]`` to ``holder[30]/SI``
     - +5.9 ps, the same link
     - two neighbouring flops on one gated clock, joined by a short wire with no logic, so the flop's own
       clock-to-output is all that meets the hold check

The shift bound is the one that the constraints set on purpose, not one that shift needs. In
``shift`` the reset synchronizers are bypassed, so the bound of one core period on ``rst_n``,
``fw_rst_n`` and ``presetn`` covers each whole reset tree, and it keeps a tester's reset in test mode
settled within one functional cycle. The tester holds ``rst_n`` inactive while it shifts, so no shift
cycle depends on this path, and a bound of one shift period (10 ns) would be enough for shifting
alone. The bound is kept because it holds with margin in both tops.

Scan links into the synchronizers
---------------------------------

Since the crossing exceptions name the source clock and the first stages' D pins, every one of the 38
scan inputs of the synchronizer first stages has its hold check in both modes. Timed by
``scripts/worst_paths.py`` on the sign-off parasitics: worst hold +15.2 ps at FF and +40.5 ps at SS in
both modes, on both tops. Hold repair now saw these links, since the flow times ``func`` with
``scan_en`` free, and it put a hold buffer (``HB4xp67``, RVT) on two of them:
``u_fwq.u_command_write_sync.first_stage[1]/SI`` and ``u_apb.u_apb_reset_seen_sync.first_stage/SI``. With the constraints of ``d22ad9d`` the same
report finds none of the 38 checked and fails.

Frozen top
----------

Setup, ``func``, SS:

.. code-block:: text

   Startpoint: u_action.update_way[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_action.cmd_data[101]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

                                 0.0000    0.0000   clock clk (rise edge)
        1   14.4329    0.0911    0.0421    0.0421 ^ clk (in)
        2   10.8805    0.0193    0.0253    0.0675 ^ wire5721/Y (BUFx12f_ASAP7_75t_SL)
        1    7.1375    0.0176    0.0424    0.1098 ^ delaybuf_15_clk/Y (BUFx12_ASAP7_75t_L)
        1   10.4417    0.0220    0.0347    0.1445 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3736    0.0113    0.0382    0.1827 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   13.9353    0.0249    0.0302    0.2129 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   10.2094    0.0213    0.0373    0.2502 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   14.2007    0.0259    0.0342    0.2844 ^ clkbuf_3_6_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2    5.5629    0.0155    0.0403    0.3247 ^ clkbuf_5_24_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       11   17.7555    0.0301    0.0333    0.3581 ^ clkbuf_6_48__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
       10    7.5052    0.0205    0.0433    0.4014 ^ clkbuf_leaf_327_clk_regs/Y (BUFx8_ASAP7_75t_L)
                       0.0206    0.0004    0.4019 ^ u_action.update_way[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
        2   16.0504    0.0532    0.0577    0.4595 v u_action.update_way[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        2    1.3906    0.0141    0.0356    0.4951 v rebuffer5828/Y (BUFx2_ASAP7_75t_L)
        2    1.7292    0.0135    0.0257    0.5208 v rebuffer5314/Y (BUFx2_ASAP7_75t_L)
        4   10.4481    0.1106    0.0480    0.5688 ^ _60348_/Y (NOR2x1_ASAP7_75t_SL)
        5    9.6284    0.0295    0.0413    0.6100 ^ load_slew4781/Y (BUFx6f_ASAP7_75t_L)
        6   11.0230    0.0300    0.0323    0.6423 ^ load_slew4778/Y (BUFx6f_ASAP7_75t_L)
        6   11.3931    0.0310    0.0384    0.6807 ^ load_slew4776/Y (BUFx6f_ASAP7_75t_L)
        6   10.2159    0.1119    0.0788    0.7595 ^ _62722_/Y (AND3x1_ASAP7_75t_SL)
        7   10.6493    0.0321    0.0409    0.8004 ^ wire2285/Y (BUFx6f_ASAP7_75t_L)
        4    7.4555    0.0288    0.0369    0.8373 ^ load_slew2284/Y (BUFx4f_ASAP7_75t_L)
        5   10.2891    0.0286    0.0313    0.8687 ^ wire2283/Y (BUFx6f_ASAP7_75t_L)
       17   22.4362    0.0623    0.0334    0.9021 v _62724_/Y (INVx4_ASAP7_75t_L)
       31   38.7365    0.0243    0.0625    0.9646 v wire1863/Y (BUFx24_ASAP7_75t_L)
        1    0.6937    0.0332    0.0504    1.0150 ^ _62741_/Y (NAND2x1_ASAP7_75t_L)
        2    3.6438    0.0298    0.0368    1.0518 ^ _62742_/Y (OA21x2_ASAP7_75t_L)
        2    8.6021    0.0419    0.0179    1.0697 v _62778_/Y (NAND2x2_ASAP7_75t_SL)
        2    2.5730    0.0274    0.0281    1.0978 ^ _62779_/Y (INVx2_ASAP7_75t_L)
        4    6.3306    0.0272    0.0329    1.1307 ^ _62821_/Y (AND3x4_ASAP7_75t_SL)
        6   10.4272    0.0281    0.0311    1.1617 ^ wire1187/Y (BUFx6f_ASAP7_75t_L)
        5    7.8295    0.0303    0.0356    1.1973 ^ load_slew1186/Y (BUFx4f_ASAP7_75t_L)
        4    8.8141    0.0341    0.0357    1.2330 ^ load_slew1185/Y (BUFx4f_ASAP7_75t_L)
        6   10.2502    0.0290    0.0366    1.2696 ^ wire1184/Y (BUFx6f_ASAP7_75t_L)
        1    1.2548    0.0172    0.0203    1.2899 v _65177_/Y (NAND2x1_ASAP7_75t_L)
        1   16.1650    0.2166    0.0898    1.3796 ^ _65186_/Y (OAI22x1_ASAP7_75t_L)
                       0.2189    0.0132    1.3928 ^ u_action.cmd_data[101]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.3928   data arrival time
      ...
                                -0.0300    1.4235   clock uncertainty
                                 0.0291    1.4526   clock reconvergence pessimism
                                -0.0466    1.4060   library setup time
                                           1.4060   data required time
                                           0.0132   slack (MET)

Setup, ``shift``, SS:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_ingress.reg_read_data[19]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

        1   12.6678    0.0800    0.0358    0.0358 ^ rst_n (in)
        1    6.8394    0.0157    0.0243    0.0601 ^ input598/Y (BUFx12f_ASAP7_75t_SL)
        1   19.2672    0.0235    0.0289    0.0890 ^ wire5238/Y (BUFx12_ASAP7_75t_SL)
        2   16.7468    0.0214    0.0497    0.1387 ^ wire5237/Y (BUFx16f_ASAP7_75t_SL)
        1    1.8874    0.0123    0.0340    0.1727 ^ _65967_/Y (AND2x4_ASAP7_75t_SL)
        2    4.7353    0.0168    0.0092    0.1818 v _65968_/Y (INVx3_ASAP7_75t_SL)
        1   19.7195    0.0261    0.0322    0.2140 v wire5694/Y (BUFx12_ASAP7_75t_SL)
        2   16.8430    0.0185    0.0407    0.2547 v wire5693/Y (BUFx12f_ASAP7_75t_SL)
        1    2.3574    0.0340    0.0436    0.2983 ^ _65972_/Y (NAND2x2_ASAP7_75t_SL)
        8   34.5011    0.0281    0.0347    0.3330 ^ core_reset_root_buffer/Y (BUFx24_ASAP7_75t_L)
        1   12.7111    0.0413    0.0512    0.3842 ^ core_reset_repeater_3/Y (BUFx4f_ASAP7_75t_SL)
        1   11.4900    0.0431    0.0442    0.4284 ^ core_reset_repeater_4/Y (BUFx4f_ASAP7_75t_L)
        9   33.8663    0.0476    0.0486    0.4770 ^ core_reset_buffer_1_7/Y (BUFx10_ASAP7_75t_SL)
       29   23.9483    0.0503    0.0427    0.5197 ^ core_reset_buffer_0_59/Y (BUFx6f_ASAP7_75t_SL)
        2    7.5498    0.0251    0.0242    0.5439 v _65973_/Y (INVx8_ASAP7_75t_SL)
        2    5.0181    0.0123    0.0286    0.5724 v load_slew3051/Y (BUFx16f_ASAP7_75t_SL)
       22   32.7814    0.0185    0.0282    0.6007 v wire3050/Y (BUFx24_ASAP7_75t_SL)
        2    5.7111    0.0197    0.0778    0.6784 v wire3049/Y (BUFx16f_ASAP7_75t_SL)
       23   26.8874    0.0158    0.0270    0.7054 v load_slew3048/Y (BUFx16f_ASAP7_75t_SL)
        2    5.7381    0.0173    0.0622    0.7676 v load_slew3046/Y (BUFx16f_ASAP7_75t_SL)
        4    7.7822    0.0160    0.0299    0.7975 v load_slew3045/Y (BUFx24_ASAP7_75t_SL)
       16   19.3196    0.0214    0.0222    0.8197 v load_slew3044/Y (BUFx12f_ASAP7_75t_SL)
        1    1.8125    0.0256    0.0574    0.8772 v _67199_/Y (OR4x1_ASAP7_75t_SL)
        2    5.2308    0.0260    0.0158    0.8930 ^ _67200_/Y (INVx3_ASAP7_75t_SL)
       10   17.0980    0.0220    0.0220    0.9150 ^ wire1660/Y (BUFx12f_ASAP7_75t_SL)
        5    8.1789    0.0155    0.0378    0.9528 ^ wire1659/Y (BUFx12f_ASAP7_75t_SL)
        6   11.9730    0.0272    0.0203    0.9731 ^ split5813/Y (BUFx6f_ASAP7_75t_SL)
        1    2.3481    0.0218    0.0424    1.0155 ^ _67828_/Y (OA21x2_ASAP7_75t_L)
                       0.0219    0.0009    1.0164 ^ u_ingress.reg_read_data[19]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.0164   data arrival time
      ...
                                -0.0253    1.0857   library setup time
                                           1.0857   data required time
                                           0.0694   slack (MET)

Hold, ``func`` and ``shift``, FF (the two reports give the same path):

.. code-block:: text

   Startpoint: u_pat.g_entry[14].holder[31]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_pat.g_entry[14].holder[30]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

                                 0.0000    0.0000   clock clk (rise edge)
        1   14.4850    0.0424    0.0187    0.0187 ^ clk (in)
        2   10.8111    0.0087    0.0122    0.0309 ^ wire5721/Y (BUFx12f_ASAP7_75t_SL)
        1   12.1586    0.0102    0.0230    0.0539 ^ wire5720/Y (BUFx10_ASAP7_75t_SL)
        2   12.4253    0.0129    0.0290    0.0829 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        3    6.1777    0.0087    0.0191    0.1020 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   10.8371    0.0117    0.0167    0.1187 ^ delaybuf_5_clk/Y (BUFx12_ASAP7_75t_L)
        5   20.4623    0.0210    0.0243    0.1430 ^ clkbuf_leaf_7_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.3174    0.0097    0.0116    0.1545 ^ u_pat.g_entry[14].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
        4   13.4524    0.0131    0.0158    0.1704 ^ clkbuf_0_u_pat.g_entry[14].u_gate.gated_clock/Y (BUFx12_ASAP7_75t_L)
        2   15.3919    0.0138    0.0195    0.1898 ^ clkbuf_2_3_0_u_pat.g_entry[14].u_gate.gated_clock/Y (BUFx12_ASAP7_75t_L)
        7   25.5814    0.0188    0.0266    0.2164 ^ clkbuf_3_6_0_u_pat.g_entry[14].u_gate.gated_clock/Y (BUFx12_ASAP7_75t_L)
                       0.0245    0.0047    0.2211 ^ u_pat.g_entry[14].holder[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.6261    0.0210    0.0351    0.2562 v u_pat.g_entry[14].holder[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0210    0.0002    0.2564 v u_pat.g_entry[14].holder[30]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2564   data arrival time
      ...
                                 0.0080    0.2705   clock uncertainty
                                -0.0260    0.2445   clock reconvergence pessimism
                                 0.0059    0.2504   library hold time
                                           0.2504   data required time
                                           0.0060   slack (MET)

Changed top
-----------

Setup, ``func``, SS:

.. code-block:: text

   Startpoint: u_action.update_way[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_action.cmd_data[101]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

                                 0.0000    0.0000   clock clk (rise edge)
        1   14.4341    0.0911    0.0421    0.0421 ^ clk (in)
        2   10.8758    0.0193    0.0253    0.0675 ^ wire5721/Y (BUFx12f_ASAP7_75t_SL)
        1    7.1413    0.0176    0.0423    0.1098 ^ delaybuf_15_clk/Y (BUFx12_ASAP7_75t_L)
        1   10.5739    0.0222    0.0346    0.1444 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2182    0.0113    0.0389    0.1833 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2   13.8601    0.0248    0.0300    0.2133 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   10.3884    0.0215    0.0370    0.2503 ^ clkbuf_1_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   14.1944    0.0259    0.0343    0.2847 ^ clkbuf_3_6_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        2    5.5547    0.0155    0.0403    0.3250 ^ clkbuf_5_24_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
       11   17.7369    0.0301    0.0333    0.3583 ^ clkbuf_6_48__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
       10    7.5049    0.0205    0.0433    0.4017 ^ clkbuf_leaf_327_clk_regs/Y (BUFx8_ASAP7_75t_L)
                       0.0206    0.0004    0.4021 ^ u_action.update_way[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
        2   16.1123    0.0534    0.0577    0.4598 v u_action.update_way[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        2    1.3910    0.0141    0.0357    0.4955 v rebuffer5828/Y (BUFx2_ASAP7_75t_L)
        2    1.7225    0.0135    0.0257    0.5212 v rebuffer5314/Y (BUFx2_ASAP7_75t_L)
        4   10.4574    0.1107    0.0480    0.5691 ^ _60348_/Y (NOR2x1_ASAP7_75t_SL)
        5    9.6058    0.0295    0.0412    0.6104 ^ load_slew4781/Y (BUFx6f_ASAP7_75t_L)
        6   11.0170    0.0300    0.0323    0.6426 ^ load_slew4778/Y (BUFx6f_ASAP7_75t_L)
        6   11.3862    0.0310    0.0383    0.6810 ^ load_slew4776/Y (BUFx6f_ASAP7_75t_L)
        6   10.2170    0.1119    0.0788    0.7598 ^ _62722_/Y (AND3x1_ASAP7_75t_SL)
        7   10.8081    0.0323    0.0411    0.8009 ^ wire2285/Y (BUFx6f_ASAP7_75t_L)
        4    7.7163    0.0296    0.0374    0.8382 ^ load_slew2284/Y (BUFx4f_ASAP7_75t_L)
        5   10.2838    0.0286    0.0316    0.8698 ^ wire2283/Y (BUFx6f_ASAP7_75t_L)
       17   22.3463    0.0622    0.0333    0.9031 v _62724_/Y (INVx4_ASAP7_75t_L)
       31   38.6796    0.0242    0.0624    0.9656 v wire1863/Y (BUFx24_ASAP7_75t_L)
        1    0.6937    0.0332    0.0505    1.0160 ^ _62741_/Y (NAND2x1_ASAP7_75t_L)
        2    3.6452    0.0298    0.0368    1.0528 ^ _62742_/Y (OA21x2_ASAP7_75t_L)
        2    8.5824    0.0418    0.0179    1.0707 v _62778_/Y (NAND2x2_ASAP7_75t_SL)
        2    2.5718    0.0273    0.0281    1.0988 ^ _62779_/Y (INVx2_ASAP7_75t_L)
        4    6.3287    0.0272    0.0329    1.1316 ^ _62821_/Y (AND3x4_ASAP7_75t_SL)
        6   10.4708    0.0282    0.0311    1.1627 ^ wire1187/Y (BUFx6f_ASAP7_75t_L)
        5    7.8143    0.0302    0.0356    1.1983 ^ load_slew1186/Y (BUFx4f_ASAP7_75t_L)
        4    8.8260    0.0341    0.0357    1.2340 ^ load_slew1185/Y (BUFx4f_ASAP7_75t_L)
        6   10.2716    0.0290    0.0366    1.2706 ^ wire1184/Y (BUFx6f_ASAP7_75t_L)
        1    1.2553    0.0172    0.0203    1.2909 v _65177_/Y (NAND2x1_ASAP7_75t_L)
        1   16.2005    0.2170    0.0899    1.3808 ^ _65186_/Y (OAI22x1_ASAP7_75t_L)
                       0.2194    0.0132    1.3940 ^ u_action.cmd_data[101]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.3940   data arrival time
      ...
                                -0.0300    1.4238   clock uncertainty
                                 0.0291    1.4529   clock reconvergence pessimism
                                -0.0466    1.4063   library setup time
                                           1.4063   data required time
                                           0.0122   slack (MET)

Setup, ``shift``, SS:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_ingress.reg_read_data[19]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max

        1   12.6678    0.0800    0.0358    0.0358 ^ rst_n (in)
        1    6.8221    0.0156    0.0243    0.0601 ^ input598/Y (BUFx12f_ASAP7_75t_SL)
        1   19.2388    0.0235    0.0289    0.0890 ^ wire5238/Y (BUFx12_ASAP7_75t_SL)
        2   16.6657    0.0213    0.0496    0.1386 ^ wire5237/Y (BUFx16f_ASAP7_75t_SL)
        1    1.8874    0.0122    0.0339    0.1725 ^ _65967_/Y (AND2x4_ASAP7_75t_SL)
        2    4.7009    0.0167    0.0091    0.1816 v _65968_/Y (INVx3_ASAP7_75t_SL)
        1   19.7234    0.0261    0.0321    0.2137 v wire5694/Y (BUFx12_ASAP7_75t_SL)
        2   16.7467    0.0184    0.0407    0.2545 v wire5693/Y (BUFx12f_ASAP7_75t_SL)
        2   16.6120    0.1045    0.0744    0.3289 ^ _65972_/Y (NAND2x2_ASAP7_75t_SL)
        8   34.5502    0.0319    0.0491    0.3780 ^ core_reset_root_buffer/Y (BUFx24_ASAP7_75t_L)
        1   12.6812    0.0413    0.0516    0.4296 ^ core_reset_repeater_3/Y (BUFx4f_ASAP7_75t_SL)
        1   11.5846    0.0434    0.0443    0.4739 ^ core_reset_repeater_4/Y (BUFx4f_ASAP7_75t_L)
        9   33.5574    0.0472    0.0485    0.5224 ^ core_reset_buffer_1_7/Y (BUFx10_ASAP7_75t_SL)
       29   23.9435    0.0503    0.0425    0.5650 ^ core_reset_buffer_0_59/Y (BUFx6f_ASAP7_75t_SL)
        2    7.6443    0.0252    0.0242    0.5892 v _65973_/Y (INVx8_ASAP7_75t_SL)
        2    5.0258    0.0123    0.0287    0.6179 v load_slew3051/Y (BUFx16f_ASAP7_75t_SL)
       22   32.9154    0.0185    0.0283    0.6461 v wire3050/Y (BUFx24_ASAP7_75t_SL)
        2    5.7163    0.0197    0.0779    0.7241 v wire3049/Y (BUFx16f_ASAP7_75t_SL)
       23   26.9525    0.0158    0.0270    0.7510 v load_slew3048/Y (BUFx16f_ASAP7_75t_SL)
        2    5.6851    0.0172    0.0623    0.8133 v load_slew3046/Y (BUFx16f_ASAP7_75t_SL)
        4    7.7770    0.0160    0.0299    0.8432 v load_slew3045/Y (BUFx24_ASAP7_75t_SL)
       16   19.2550    0.0213    0.0222    0.8654 v load_slew3044/Y (BUFx12f_ASAP7_75t_SL)
        1    1.8125    0.0256    0.0573    0.9227 v _67199_/Y (OR4x1_ASAP7_75t_SL)
        2    5.2287    0.0260    0.0158    0.9385 ^ _67200_/Y (INVx3_ASAP7_75t_SL)
       10   17.1135    0.0220    0.0220    0.9605 ^ wire1660/Y (BUFx12f_ASAP7_75t_SL)
        5    8.2435    0.0155    0.0379    0.9984 ^ wire1659/Y (BUFx12f_ASAP7_75t_SL)
        6   12.0405    0.0273    0.0204    1.0187 ^ split5813/Y (BUFx6f_ASAP7_75t_SL)
        1    2.3503    0.0218    0.0425    1.0612 ^ _67828_/Y (OA21x2_ASAP7_75t_L)
                       0.0219    0.0009    1.0621 ^ u_ingress.reg_read_data[19]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.0621   data arrival time
      ...
                                -0.0253    1.0857   library setup time
                                           1.0857   data required time
                                           0.0237   slack (MET)

Hold, ``func`` and ``shift``, FF:

.. code-block:: text

   Startpoint: u_pat.g_entry[14].holder[31]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_pat.g_entry[14].holder[30]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

                                 0.0000    0.0000   clock clk (rise edge)
        1   14.4862    0.0424    0.0187    0.0187 ^ clk (in)
        2   10.8064    0.0087    0.0122    0.0309 ^ wire5721/Y (BUFx12f_ASAP7_75t_SL)
        1   12.1730    0.0102    0.0230    0.0538 ^ wire5720/Y (BUFx10_ASAP7_75t_SL)
        2   12.4414    0.0129    0.0291    0.0829 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        3    6.2503    0.0087    0.0191    0.1020 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        4   10.6987    0.0117    0.0167    0.1187 ^ delaybuf_5_clk/Y (BUFx12_ASAP7_75t_L)
        5   20.4463    0.0209    0.0242    0.1430 ^ clkbuf_leaf_7_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.3129    0.0096    0.0115    0.1545 ^ u_pat.g_entry[14].u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
        4   13.4514    0.0131    0.0158    0.1703 ^ clkbuf_0_u_pat.g_entry[14].u_gate.gated_clock/Y (BUFx12_ASAP7_75t_L)
        2   15.3391    0.0138    0.0195    0.1898 ^ clkbuf_2_3_0_u_pat.g_entry[14].u_gate.gated_clock/Y (BUFx12_ASAP7_75t_L)
        7   25.5863    0.0189    0.0266    0.2164 ^ clkbuf_3_6_0_u_pat.g_entry[14].u_gate.gated_clock/Y (BUFx12_ASAP7_75t_L)
                       0.0245    0.0047    0.2210 ^ u_pat.g_entry[14].holder[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.6275    0.0210    0.0351    0.2562 v u_pat.g_entry[14].holder[31]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0210    0.0002    0.2564 v u_pat.g_entry[14].holder[30]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2564   data arrival time
      ...
                                 0.0080    0.2706   clock uncertainty
                                -0.0260    0.2446   clock reconvergence pessimism
                                 0.0060    0.2505   library hold time
                                           0.2505   data required time
                                           0.0059   slack (MET)

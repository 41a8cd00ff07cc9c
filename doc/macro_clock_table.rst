This table is written by ``scripts/macro_clock_table.tcl``. Measured on ``build/flow/final.odb`` with the clock tree, parasitics SPEF build/signoff/full/parasitics/SS.spef at SS, SPEF build/signoff/full/parasitics/FF.spef at FF. Run 010, commit 51660e7.

===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
macro                                        master           mode   corner  clock  arrival (ps)  setup in (ps)  hold in (ps)  setup out (ps)  hold out (ps)
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    284.0         33.4           128.5         325.2           300.2
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    213.1         460.8          20.3          495.9           249.8
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    284.0         9033.4         128.5         9325.2          300.2
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    213.1         9460.8         20.3          9495.9          249.8
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    274.5         48.3           115.7         347.7           291.9
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    196.3         432.3          25.5          521.4           232.8
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    274.5         9048.3         115.7         9347.7          291.9
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    196.3         9432.3         25.5          9521.4          232.8
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    289.8         29.5           94.0          344.7           297.7
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    206.4         441.6          12.2          506.0           247.1
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    289.8         9029.5         94.0          9344.7          297.7
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    206.4         9441.6         12.2          9506.0          247.1
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    288.1         72.5           88.5          385.0           262.9
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    204.6         474.4          10.4          531.9           220.6
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    288.1         9072.5         88.5          9385.1          262.9
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    204.6         9474.4         10.4          9532.0          220.6
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ss      clk    217.8         317.6          175.1         101.9           164.5
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ff      clk    163.8         592.8          69.6          385.2           184.7
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ss      clk    217.8         9317.6         175.1         9101.9          164.5
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ff      clk    163.8         9592.8         69.6          9385.2          184.7
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    262.1         167.2          174.5         435.2           262.4
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    207.2         540.9          39.4          564.9           241.7
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    262.1         9167.2         174.5         9435.2          262.4
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    207.2         9540.9         39.4          9564.9          241.7
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    260.5         185.7          175.2         447.6           259.5
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    205.3         538.1          37.4          573.1           238.8
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    260.5         9185.7         175.2         9447.6          259.5
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    205.3         9538.1         37.4          9573.1          238.8
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    224.5         216.3          145.0         514.6           226.4
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    170.2         546.5          36.2          613.6           206.1
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    224.5         9216.3         145.0         9514.6          226.4
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    170.2         9546.5         36.2          9613.6          206.1
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    222.8         215.5          113.3         518.6           226.5
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    168.1         545.0          21.1          619.5           204.9
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    222.8         9215.5         113.3         9518.6          226.5
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    168.1         9545.0         21.1          9619.5          204.9
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ss      clk    219.5         337.0          83.5          631.7           144.7
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ff      clk    166.4         587.5          15.7          669.1           165.6
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ss      clk    219.5         9337.0         83.5          9631.7          144.7
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ff      clk    166.4         9587.5         15.7          9669.1          165.6
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ss      clk    211.8         73.5           143.8         571.2           140.3
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ff      clk    158.6         447.3          55.9          638.8           155.5
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ss      clk    211.8         9073.5         143.8         9571.2          140.3
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ff      clk    158.6         9447.3         55.9          9638.8          155.5
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    170.1         433.1          99.3          354.4           337.2
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    130.0         655.9          25.9          554.2           244.6
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    170.1         9433.1         99.3          9354.4          337.2
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    130.0         9655.9         25.9          9554.2          244.6
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    215.2         564.6          89.0          365.8           332.8
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    160.9         732.3          13.6          554.4           253.8
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    215.2         9564.6         89.0          9365.8          332.8
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    160.9         9732.3         13.6          9554.4          253.8
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    184.6         446.9          87.3          334.8           339.5
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    144.6         669.7          12.7          539.3           258.0
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    184.6         9446.9         87.3          9334.8          339.5
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    144.6         9669.7         12.7          9539.3          258.0
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    158.6         470.7          116.8         413.6           286.1
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    119.1         675.7          40.0          595.2           216.7
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    158.6         9470.7         116.8         9413.6          286.1
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    119.1         9675.7         40.0          9595.2          216.7
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    177.4         517.5          112.1         358.8           250.6
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    137.1         699.7          30.4          566.3           204.8
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    177.4         9517.5         112.1         9358.8          250.6
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    137.1         9699.7         30.4          9566.3          204.8
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    208.0         626.7          88.8          392.7           267.4
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    154.6         763.0          23.6          578.0           210.5
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    208.0         9626.7         88.8          9392.7          267.4
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    154.6         9763.0         23.6          9578.0          210.5
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    202.2         540.3          123.1         339.5           283.6
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    161.8         722.3          22.3          536.2           233.1
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    202.2         9540.3         123.1         9339.5          283.6
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    161.8         9722.3         22.3          9536.2          233.1
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    205.1         594.8          90.1          397.5           268.6
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    151.5         746.8          25.9          580.9           209.3
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    205.1         9594.8         90.1          9397.5          268.6
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    151.5         9746.8         25.9          9580.9          209.3
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============

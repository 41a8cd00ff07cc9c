This table is written by ``scripts/macro_clock_table.tcl``. Measured on ``build/flow6/final.odb`` with the clock tree, parasitics SPEF build/signoff/full/parasitics/SS.spef at SS, SPEF build/signoff/full/parasitics/FF.spef at FF.

===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
macro                                        master           mode   corner  clock  arrival (ps)  setup in (ps)  hold in (ps)  setup out (ps)  hold out (ps)
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    309.9         25.1           148.4         323.8           207.5
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    208.1         428.0          40.5          496.4           209.4
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    309.9         9025.1         148.4         9323.8          207.5
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    208.1         9428.0         40.5          9496.4          209.4
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    302.0         -6.6           117.2         350.3           216.4
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    200.6         388.8          21.8          517.6           194.1
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    302.0         8993.4         117.2         9350.3          216.4
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    200.6         9388.8         21.8          9517.6          194.1
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    370.1         -5.0           165.0         259.2           253.4
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    256.0         446.2          31.4          434.2           248.0
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    370.1         8995.0         165.0         9259.2          253.4
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    256.0         9446.2         31.4          9434.2          248.0
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    328.5         3.2            109.1         338.4           187.6
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    215.0         428.3          16.5          508.6           193.2
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    328.5         9003.2         109.1         9338.4          187.6
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    215.0         9428.3         16.5          9508.6          193.2
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ss      clk    323.2         214.0          154.9         69.4            181.5
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ff      clk    222.7         565.0          28.6          344.5           208.1
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ss      clk    323.2         9214.0         154.9         9069.4          181.5
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ff      clk    222.7         9565.0         28.6          9344.5          208.1
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    475.3         209.3          186.7         380.0           319.9
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    326.9         609.9          15.2          507.6           280.0
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    475.3         9209.3         186.7         9380.0          319.9
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    326.9         9609.9         15.2          9507.6          280.0
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    339.2         100.8          258.8         522.1           199.7
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    236.4         529.4          70.7          601.8           199.5
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    339.2         9100.8         258.8         9522.1          199.7
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    236.4         9529.4         70.7          9601.8          199.5
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    402.1         237.8          180.6         401.6           275.1
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    263.5         584.8          45.3          545.3           240.2
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    402.1         9237.8         180.6         9401.6          275.1
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    263.5         9584.8         45.3          9545.3          240.2
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    328.9         125.6          212.8         480.0           216.0
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    226.6         528.0          65.7          585.1           208.4
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    328.9         9125.6         212.8         9480.0          216.0
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    226.6         9528.0         65.7          9585.1          208.4
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ss      clk    308.4         424.1          133.1         660.3           111.5
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ff      clk    197.3         661.6          32.9          680.8           165.8
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ss      clk    308.4         9424.1         133.1         9660.3          111.5
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ff      clk    197.3         9661.6         32.9          9680.8          165.8
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ss      clk    273.5         55.2           201.8         629.2           107.1
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ff      clk    173.2         444.0          73.4          627.3           168.3
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ss      clk    273.5         9055.2         201.8         9629.2          107.1
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ff      clk    173.2         9444.0         73.4          9627.3          168.3
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    333.4         429.8          116.1         328.3           289.6
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    216.5         687.4          18.1          504.2           248.4
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    333.4         9429.8         116.1         9328.3          289.6
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    216.5         9687.4         18.1          9504.2          248.4
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    313.6         434.4          83.0          370.9           258.9
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    196.0         679.0          13.7          544.4           217.6
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    313.6         9434.4         83.0          9370.9          258.9
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    196.0         9679.0         13.7          9544.4          217.6
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    320.8         408.1          153.3         345.3           284.0
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    220.3         689.4          22.7          516.1           253.4
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    320.8         9408.1         153.3         9345.3          284.0
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    220.3         9689.4         22.7          9516.1          253.4
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    312.4         434.3          79.9          370.3           259.6
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    194.6         678.7          13.4          557.1           217.0
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    312.4         9434.3         79.9          9370.3          259.6
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    194.6         9678.7         13.4          9557.1          217.0
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    322.2         441.1          98.5          333.0           280.4
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    206.1         678.6          13.6          518.4           236.5
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    322.2         9441.1         98.5          9333.0          280.4
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    206.1         9678.6         13.6          9518.4          236.5
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    315.0         529.4          85.4          415.1           265.4
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    198.7         725.1          12.3          563.0           222.9
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    315.0         9529.4         85.4          9415.1          265.4
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    198.7         9725.1         12.3          9563.0          222.9
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    321.5         441.6          92.0          322.7           286.7
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    205.3         678.9          11.8          513.5           241.6
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    321.5         9441.6         92.0          9322.7          286.7
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    205.3         9678.9         11.8          9513.5          241.6
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    311.6         481.1          83.8          409.6           263.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    194.9         701.3          13.3          562.8           219.9
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    311.6         9481.1         83.8          9409.6          263.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    194.9         9701.3         13.3          9562.8          219.9
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============

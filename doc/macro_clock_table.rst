This table is written by ``scripts/macro_clock_table.tcl``. Measured on ``build/flow/final.odb`` with the clock tree, parasitics SPEF build/signoff/full/parasitics/SS.spef at SS, SPEF build/signoff/full/parasitics/FF.spef at FF. Run 011, commit 7420f41.

===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
macro                                        master           mode   corner  clock  arrival (ps)  setup in (ps)  hold in (ps)  setup out (ps)  hold out (ps)  gate setup (ps)  gate hold (ps)
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    260.0         34.6           66.2          310.9           289.0          77.4             413.7
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    185.9         402.3          13.8          510.7           223.5          449.6            226.3
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    260.0         9034.6         66.2          9310.9          289.0          9077.4           413.7
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    185.9         9402.3         13.8          9510.7          223.5          9449.6           226.3
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    256.8         34.7           59.2          322.6           278.9          44.3             426.2
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    182.3         400.2          11.1          526.7           214.1          461.2            222.6
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    256.8         9034.7         59.2          9322.6          278.9          9044.3           426.2
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    182.3         9400.2         11.1          9526.7          214.1          9461.2           222.6
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    254.4         22.1           59.6          340.3           282.7          64.5             434.6
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    180.2         400.9          10.9          516.1           226.1          437.2            239.2
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    254.4         9022.1         59.6          9340.3          282.7          9064.5           434.6
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    180.2         9400.9         10.9          9516.1          226.1          9437.2           239.2
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    278.3         22.5           62.5          366.7           262.9          17.0             361.9
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    195.2         398.0          10.5          543.7           210.6          416.4            193.3
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    278.3         9022.5         62.5          9366.7          262.9          9017.0           361.9
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    195.2         9398.0         10.5          9543.7          210.6          9416.4           193.3
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ss      clk    222.4         201.9          116.8         40.9            230.8          208.5            306.4
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ff      clk    158.1         503.6          42.1          340.5           205.4          513.8            170.9
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ss      clk    222.4         9201.9         116.8         9040.9          230.8          9208.5           306.4
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ff      clk    158.1         9503.6         42.1          9340.5          205.4          9513.8           170.9
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    257.2         240.0          92.2          447.2           235.3          160.7            310.0
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    191.4         553.7          11.2          587.5           206.4          526.5            168.2
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    257.2         9240.0         92.2          9447.2          235.3          9160.7           310.0
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    191.4         9553.7         11.2          9587.5          206.4          9526.5           168.2
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    264.7         249.2          91.2          448.4           237.2          164.1            364.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    198.1         561.2          8.2           585.7           210.7          529.4            191.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    264.7         9249.2         91.2          9448.4          237.2          9164.1           364.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    198.1         9561.2         8.2           9585.7          210.7          9529.4           191.6
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    242.8         278.9          91.7          438.8           251.4          227.7            286.4
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    177.3         576.9          17.4          587.6           205.9          557.4            161.0
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    242.8         9278.9         91.7          9438.8          251.4          9227.7           286.4
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    177.3         9576.9         17.4          9587.6          205.9          9557.4           161.0
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    234.4         288.1          69.5          451.2           246.9          226.9            334.2
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    169.5         569.0          10.5          598.8           200.5          555.9            178.6
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    234.4         9288.1         69.5          9451.2          246.9          9226.9           334.2
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    169.5         9569.0         10.5          9598.8          200.5          9555.9           178.6
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ss      clk    215.4         258.4          84.7          598.2           134.7          323.4            323.0
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ff      clk    151.2         539.4          26.4          660.2           155.6          632.3            176.5
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ss      clk    215.4         9258.4         84.7          9598.2          134.7          9323.4           323.0
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ff      clk    151.2         9539.4         26.4          9660.2          155.6          9632.3           176.5
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ss      clk    216.9         37.2           88.5          586.8           160.5          375.0            362.5
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ff      clk    152.6         424.7          30.6          646.4           162.3          635.0            200.1
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ss      clk    216.9         9037.2         88.5          9586.8          160.5          9375.0           362.5
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ff      clk    152.6         9424.7         30.6          9646.4          162.3          9635.0           200.1
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    172.3         460.1          111.8         396.5           200.6          488.1            349.1
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    121.5         648.7          46.1          579.9           158.6          678.4            207.0
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    172.3         9460.1         111.8         9396.5          200.6          9488.1           349.1
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    121.5         9648.7         46.1          9579.9          158.6          9678.4           207.0
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    160.4         517.4          128.8         431.9           184.0          468.0            373.2
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    109.7         685.0          62.1          608.8           142.2          677.3            217.2
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    160.4         9517.4         128.8         9431.9          184.0          9468.0           373.2
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    109.7         9685.0         62.1          9608.8          142.2          9677.3           217.2
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    171.9         460.4          108.8         391.1           200.7          492.4            344.1
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    121.3         649.6          44.6          579.6           160.4          681.0            204.6
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    171.9         9460.4         108.8         9391.1          200.7          9492.4           344.1
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    121.3         9649.6         44.6          9579.6          160.4          9681.0           204.6
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    158.1         491.5          129.9         430.2           181.6          479.1            368.8
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    107.3         663.8          63.7          609.1           141.3          678.1            217.5
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    158.1         9491.5         129.9         9430.2          181.6          9479.1           368.8
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    107.3         9663.8         63.7          9609.1          141.3          9678.1           217.5
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    180.9         486.0          99.9          350.8           275.3          562.4            278.6
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    130.1         680.4          34.5          565.1           214.9          731.5            156.0
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    180.9         9486.0         99.9          9350.8          275.3          9562.4           278.6
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    130.1         9680.4         34.5          9565.1          214.9          9731.5           156.0
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    168.2         558.7          118.2         404.5           258.9          616.2            241.3
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    116.7         713.3          51.2          600.6           196.8          759.2            141.1
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    168.2         9558.7         118.2         9404.5          258.9          9616.2           241.3
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    116.7         9713.3         51.2          9600.7          196.8          9759.2           141.1
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    185.2         491.0          92.3          338.1           285.0          519.1            306.3
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    133.5         684.6          29.5          559.5           220.9          708.8            175.1
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    185.2         9491.0         92.3          9338.1          285.0          9519.1           306.3
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    133.5         9684.6         29.5          9559.5          220.9          9708.8           175.1
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    167.9         514.9          113.8         403.7           256.4          499.8            339.5
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    116.9         693.7          47.2          600.1           195.7          697.7            194.2
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    167.9         9514.9         113.8         9403.7          256.4          9499.8           339.5
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    116.9         9693.7         47.2          9600.1          195.7          9697.7           194.2
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============

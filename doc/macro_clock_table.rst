This table is written by ``scripts/macro_clock_table.tcl``. Measured on ``build/flow/final.odb`` with the clock tree, parasitics SPEF build/signoff/full/parasitics/SS.spef at SS, SPEF build/signoff/full/parasitics/FF.spef at FF. Run 012, commit 626ee44.

===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
macro                                        master           mode   corner  clock  arrival (ps)  setup in (ps)  hold in (ps)  setup out (ps)  hold out (ps)  gate setup (ps)  gate hold (ps)
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    260.1         40.5           68.1          300.6           289.9          75.5             416.0
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    186.0         396.5          13.9          507.7           224.4          448.5            227.8
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    260.1         9040.5         68.1          9300.6          289.9          9075.5           416.0
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    186.0         9396.5         13.9          9507.7          224.4          9448.5           227.8
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    256.9         27.7           59.3          320.5           279.3          48.7             422.3
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    182.4         397.5          12.5          525.4           215.3          459.4            220.4
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    256.9         9027.7         59.3          9320.5          279.3          9048.7           422.3
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    182.4         9397.5         12.5          9525.4          215.3          9459.4           220.4
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    254.5         21.2           59.4          344.4           282.7          69.7             434.6
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    180.4         399.7          10.5          518.2           227.1          438.1            237.5
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    254.5         9021.2         59.4          9344.4          282.7          9069.7           434.6
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    180.4         9399.7         10.5          9518.2          227.1          9438.1           237.5
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    278.4         25.0           62.2          362.3           263.5          14.3             363.5
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    195.3         394.8          10.5          542.7           211.6          414.3            194.4
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    278.4         9025.0         62.2          9362.3          263.5          9014.3           363.5
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    195.3         9394.8         10.5          9542.7          211.6          9414.3           194.4
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ss      clk    222.5         200.7          116.4         39.1            230.6          206.1            307.0
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ff      clk    158.3         502.1          42.0          338.8           206.6          512.6            171.1
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ss      clk    222.5         9200.7         116.4         9039.1          230.6          9206.1           307.0
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ff      clk    158.3         9502.1         42.0          9338.8          206.6          9512.6           171.1
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    257.3         241.2          92.4          449.7           235.6          161.9            309.0
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    191.5         553.4          11.5          588.1           206.5          526.1            167.8
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    257.3         9241.2         92.4          9449.7          235.6          9161.9           309.0
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    191.5         9553.4         11.5          9588.1          206.5          9526.1           167.8
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    264.7         250.4          88.5          451.4           236.8          165.3            363.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    198.2         560.8          6.6           586.8           210.6          529.0            191.1
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    264.7         9250.4         88.5          9451.4          236.8          9165.3           363.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    198.2         9560.8         6.6           9586.8          210.6          9529.0           191.1
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    242.9         280.1          91.0          436.4           251.0          227.3            285.4
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    177.4         575.8          17.1          586.1           207.6          556.2            160.6
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    242.9         9280.1         91.0          9436.4          251.0          9227.3           285.4
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    177.4         9575.8         17.1          9586.1          207.6          9556.2           160.6
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    234.5         287.7          68.6          449.8           248.3          226.5            334.6
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    169.6         567.9          9.7           597.6           202.2          554.7            178.8
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    234.5         9287.7         68.6          9449.8          248.3          9226.5           334.6
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    169.6         9567.9         9.7           9597.6          202.2          9554.7           178.8
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ss      clk    215.5         265.1          84.2          595.5           135.1          330.4            320.4
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ff      clk    151.3         542.9          25.4          659.5           155.9          636.3            174.9
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ss      clk    215.5         9265.1         84.2          9595.5          135.1          9330.4           320.4
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ff      clk    151.3         9542.9         25.4          9659.5          155.9          9636.3           174.9
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ss      clk    216.8         36.9           88.7          585.3           161.5          378.3            360.2
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ff      clk    152.6         424.0          30.6          645.0           163.4          636.7            198.9
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ss      clk    216.8         9036.9         88.7          9585.2          161.5          9378.3           360.2
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ff      clk    152.6         9424.0         30.6          9645.0          163.4          9636.7           198.9
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    172.2         459.6          112.3         387.7           200.7          495.7            341.3
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    121.4         652.5          46.6          575.9           158.3          682.2            203.7
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    172.2         9459.6         112.3         9387.7          200.7          9495.7           341.3
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    121.4         9652.5         46.6          9575.9          158.3          9682.2           203.7
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    160.3         516.8          128.1         424.0           181.3          467.4            373.7
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    109.7         684.9          61.7          605.3           141.9          677.2            217.4
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    160.3         9516.8         128.1         9424.0          181.3          9467.4           373.7
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    109.7         9684.9         61.7          9605.3          141.9          9677.2           217.4
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    171.7         459.8          109.0         383.4           201.6          492.2            344.2
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    121.2         653.4          44.8          576.1           159.0          680.5            204.9
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    171.7         9459.8         109.0         9383.4          201.6          9492.2           344.2
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    121.2         9653.4         44.8          9576.1          159.0          9680.5           204.9
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    157.9         491.1          130.0         422.2           179.9          480.9            367.7
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    107.1         668.1          63.9          605.6           140.5          680.9            215.3
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    157.9         9491.1         130.0         9422.2          179.9          9480.9           367.7
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    107.1         9668.1         63.9          9605.6          140.5          9680.9           215.3
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    180.8         485.2          99.6          352.8           275.9          561.3            279.5
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    130.0         680.2          34.2          565.3           215.8          730.6            156.7
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    180.8         9485.2         99.6          9352.8          275.9          9561.3           279.5
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    130.0         9680.2         34.2          9565.3          215.8          9730.6           156.7
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    167.9         557.8          118.7         407.1           260.1          615.7            241.9
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    116.6         713.0          51.5          601.8           197.4          758.9            141.4
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    167.9         9557.8         118.7         9407.1          260.1          9615.7           241.9
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    116.6         9713.0         51.5          9601.8          197.4          9758.9           141.4
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    185.1         490.1          92.5          342.7           285.6          518.6            306.9
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    133.5         684.4          29.7          560.0           221.4          708.4            175.4
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    185.1         9490.1         92.5          9342.7          285.6          9518.6           306.9
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    133.5         9684.4         29.7          9560.0          221.4          9708.4           175.4
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    167.9         514.1          114.0         408.1           258.4          499.4            339.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    116.8         693.5          47.6          602.1           196.6          697.7            194.2
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    167.9         9514.1         114.0         9408.1          258.4          9499.4           339.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    116.8         9693.5         47.6          9602.1          196.6          9697.7           194.2
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============

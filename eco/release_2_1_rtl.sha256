3025c2077bbeaa398031e129bbe1268983744751d471b8290d581ba1638db1ca  rtl/blender.sv
f647730170b616eb84897301b288d95d2d5b13db87c850be4b17f4f9ef5578ef  rtl/cell_clock_gate.sv
c86043c72194128dc3799eea238bc3c75a06a2be147e88236f65c20b8cc9ef65  rtl/cell_clock_mux.sv
8db8c7809665f3faee7e841fadee1362463e52cc0507d871a0c69d441a078a48  rtl/cell_sync.sv
090383f15f48c2c51559073a2fdfa7275107e31426f110790e9b7c6034023c70  rtl/classifier.sv
b804b4228cbec635d219e3aad604025a7a533be4bd7ea6b1327605680042efd4  rtl/clock_reset.sv
71a5b49c0ea7eb24604d321d3b799af371f8b3890fc08c470215d2c713ca54e0  rtl/compositor.sv
0673b4c2735212be50ba14e81a714d3c8db913feaa0d1976609264ff313c802e  rtl/lourmarin_vr.sv
b02928ee0bce79317b9842fc1693a11227996136f0d2b7222325960811f7404e  rtl/mbist_controller.sv
e8be48f220748cda06254ef3fa373f060b758a96b1be07c92aa5498b17f7f32a  rtl/pixel_drain.sv
0ad9f4586e76d4b86f3b1806158bb7bf686fc1e6339c115b43ecc0532011e48f  rtl/plane_control.sv
a9089ce691b8115fcf27b75ebb41d88135eafdab70ad6e9441741423c44aed0e  rtl/plane_input.sv
43542d124ee406c1122554943eb8908dd7a66acddf31269d9a6a7e5778264aff  rtl/ray_state.sv
160ec42d6439b9f637edb9b123d0e32e849b8b0d3b1d746bf28b49f7ada76268  rtl/ray_state_bank.sv
320e15e81291791697c9e994307ab6d8762e8fabe3133aed53267ded4be7aa66  rtl/ray_walker.sv
736e8484112a23bce353920076d5e5aeb0b5e10db0424bf5a4c67cce281b38bb  rtl/reg_file.sv
275f89f4a5517d514d33eb1e7a4579c31e7f4d2b7e0e17150fbbb815b36918eb  rtl/reg_port.sv
f629c9db97dfe09f0257810168cd4eeef4d4fb4bf46353922a64de5d352a92c7  rtl/sampler.sv
15c85b366696fa211bbba76a912a773710b25ad8d2f729fc90c14950eaa975b0  rtl/slab.sv
badbbf09a3684ac3be812e7b8d66605ccf08b15b75797b469c8c1517a574e5f7  rtl/slab_bank.sv
76df689fbf2acaaca40727744be61af4d8b67e0aa12ceef1a7efa21555590b14  rtl/slab_crossbar.sv
45ea22006453e30c552cf5c104370a8f1da7eb4c5f74cecca0cf0ba7fd4c3fac  rtl/slab_fetch.sv
6997dc609f8a7318432c68978f546a6470165348779961f0dda346c64265978c  rtl/step_control.sv
94ddb58db6fc9816fa58c4ebad8c1879576860280f2f28949bc71363036e0778  rtl/tap_controller.sv
4c51a53a814326071b2689bab391b0710395cb38110bbfbf25b81eae269cbe9a  rtl/view_setup.sv

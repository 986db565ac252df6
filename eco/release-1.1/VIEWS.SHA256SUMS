91e9c0a05a5df6a3638a6294947e6b6af6920748e6924d66576d290828e9b245  trowel_mrb.lef
d1097322e8114e3ab926abd78bc8429a948b1bcb44d0ba13c133c73206e48b38  trowel_mrb_func_ss.lib
60e5208a013e902eb573311abcb332de037fd03494c9b3dd030393a1000e4f16  trowel_mrb_func_ff.lib

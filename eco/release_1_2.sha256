a6ed0037c3b50c70887277ce2ab54d69c3370fc2ad224370be38a1d66f6b9371  6_final.def
d80fab314178516c39fd826bb2f09bb525fe37eb00f2c550d2883de61df94159  6_final.gds

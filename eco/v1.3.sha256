# written by scripts/release_hash.py --write from t26's build (make eco-layout THREADS=8 at d09f276, whose layout inputs are those of release 1.3, d3ab8cf)
# GDS sums are taken with the library and cell dates cleared
668f67b6c5b828dad17edf8dd4b7b1060743c770460f53cc2293f0b9ce7e85e6  8_final.def
dfb8bf6260cc8a2adb33a8172ad1b0bf07129631d3ef496fbb988daabd95aef3  8_final.v
22c7d2caccc66ee40cd92b54671c9b0affb3bda5a4ab63159967591b95caa52d  8_final.gds

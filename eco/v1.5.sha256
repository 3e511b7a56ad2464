# written by scripts/release_hash.py --write from t30's build (make layout THREADS=8, started at 3b3ffbf; the commits taken in during the run, up to 40a7c8c, change no layout input)
# GDS sums are taken with the library and cell dates cleared
2aee002a5a9a6427b85cc55fbebf6b6b5104e1556112f50e782aa5e325c620f3  6_final.def
efd34028922d0326c86d5ef24d8715800169db3054ac670f8ec549cd1eadcdfd  6_final.v
e416e16c649aba47770b19073298e2ad1002a108951b4d8ca705cb7ab65e66b2  6_final.gds

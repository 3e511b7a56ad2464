# written by scripts/release_hash.py --write from t31's build (make GRADE=g133 layout THREADS=6, started at 3b3ffbf; the commits taken in during the run, up to 40a7c8c, change no layout input)
# GDS sums are taken with the library and cell dates cleared
0a5017a0f6e16ae7b3aaac834613af68b780a1033fc5afe0314fafb588c0af03  6_final.def
a093c1c87fec889b85f0762faf0c85de35374b48b0164b133458b39d721437e6  6_final.v
7304b5c2c4175a89dc84c9295ce8b7f5182a5d6cb43fa58a48b40d4c2feca9aa  6_final.gds

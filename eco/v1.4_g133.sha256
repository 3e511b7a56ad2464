# written by scripts/release_hash.py --write from t28's build (make GRADE=g133 layout THREADS=6 at 5f06b9c, whose layout inputs are those of release 1.4)
# GDS sums are taken with the library and cell dates cleared
12db7328c3b4140cdd8ace5aa6a8a585a072515b832cf89faf5cf34cab6b798e  6_final.def
7bff319050628da65f1dd82208606b3051439c7b23737882a36d5c7801e12120  6_final.v
24ad73551065b0df272918c91cde6b6a6e0d58f7543288e56c30c0d74a68e182  6_final.gds

# written by scripts/release_hash.py --write from t18's build, made at b77966a, whose layout inputs are those of release 1.1 (b3fc5b2733cc85e45ec3dd77cdfc8a14ecbf5551)
# GDS sums are taken with the library and cell dates cleared
18b572bd57aa81f6b8ded75453afa8660f97d80408650aa3cc600f81c9b503e7  8_final.def
833c56e4fafad5f5ab3229194fb56d35379d4f53cda885c03e3b68b86a9bcf71  8_final.v
bf05842a54cd368046c14c0b71a2cf51f63413a498d2e14d8b70e50bf5dcc7e6  8_final.gds

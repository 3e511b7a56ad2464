# written by scripts/release_hash.py --write from a build of dbb90b4 (run t20; release 1.2 is a3d62be, which changes only signoff/pending)
# GDS sums are taken with the library and cell dates cleared
3e1c6c4d2423663bcbceb3c298cdab62e89ce2a926595846a6eba9db5ec0eecb  6_final.def
ee5f5a2fa5e1cbdeff4591f92a890da106fa1692f4662080dbac095766c7f363  6_final.v
24b909f8be4677c143965fae999a0c650d49764332da016aae23aa50940681b5  6_final.gds

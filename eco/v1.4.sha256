# written by scripts/release_hash.py --write from a build of 4ecbdcd in t27 (make layout THREADS=8; the stages before the ECO ran at 5f06b9c, whose inputs they share)
# GDS sums are taken with the library and cell dates cleared
1faa34f67f9374e187aff302e55ba3dd6c653800a32f9be7d14e490d9d5f308b  6_final.def
04a7f17325016aa220ad1193e422489313f978271bf25c101324e53b22b6878e  6_final.v
4974ba3807de78ddbde51372e2cbf21d73b95f1304afafe9a7c0696f2414296a  6_final.gds

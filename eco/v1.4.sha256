# written by scripts/release_hash.py --write from t27's build (make layout THREADS=8 at 5f06b9c, whose layout inputs are those of release 1.4)
# GDS sums are taken with the library and cell dates cleared
cb2d4ea294ee2590c0f1356037baebeed2f5aa72a16d289c01615f11d6c4067b  6_final.def
71a1ef1a8aaa1fd7f50627e95d505cd652d46d27154962906cc4339bbc9dc5f0  6_final.v
174c5063ae9ec2a558e742268283d585ae437fa11adcbdd7aa74a3a93e1e6781  6_final.gds

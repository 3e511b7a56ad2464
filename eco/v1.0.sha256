# written by scripts/release_hash.py --write from a build of 56bcd51c0a45d18fb52720cfe23edab86b81d50e
# GDS sums are taken with the library and cell dates cleared
cfd5d8f9782dc5eb869f60519d2e7b8ac0fe040ea0a89cea1994f7a00b610f04  6_final.def
48fcbe5aa43f6e4d5d675fb447da2e636e661293e548589c1e52b69462f9e2df  6_final.v
2d9634a3bd15ce8cc3892f64a59a709b7a8a4bf1abd79985395e41666635c602  6_final.gds

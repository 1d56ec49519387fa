a183d3e9b7cb89171e2218d8c0cb1c885d9ecf53506e0f2f5abeaa1877eef3b9  build/flow/stages/10_eco.def
a183d3e9b7cb89171e2218d8c0cb1c885d9ecf53506e0f2f5abeaa1877eef3b9  build/flow/final/ofe.def

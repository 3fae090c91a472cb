ba659c1a475cac256acc1d6bd9b954fb785ebe7a4199010dd382bff5fb13d5d2  6_final.v
86039f6a7432d680483c2ab7053ed20282ab8b8d50869d4c0f97eb6f8141e6fc  final.def

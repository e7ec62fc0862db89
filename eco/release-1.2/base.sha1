86661e0034c74a5290cf433403665085191b8241  6_final.def
3354586ed8af8b8fe3571f994f8347bcaea7f288  6_final.v

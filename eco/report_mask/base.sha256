f227a062a144bed284bf5017fadfcc192dea1baa4608cb2a81b3a61ec8aec801  build/flow/final.odb
